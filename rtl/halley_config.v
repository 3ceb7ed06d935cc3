module halley_config #(
  parameter SLICES = 16,
  parameter MATCH_LATENCY = 4
) (
  input clk,
  input rst,
  input test_mode,

  input cfg_accept,
  input [15:0] cfg_tag,
  input [7:0] cfg_next_table,
  input [15:0] cfg_data,
  output [7:0] reply_next_table,
  output [15:0] reply_pred,

  input ing_ready_state,
  input egr_ready_state,
  output ing_block,
  output egr_block,

  output ing_table_ce,
  output egr_table_ce,
  output table_we,
  output [7:0] table_addr,
  output [31:0] table_wdata,
  input [31:0] ing_table_word,
  input [31:0] egr_table_word,

  output [SLICES-1:0] ing_map_enable,
  output [4*SLICES-1:0] ing_map_table,
  output [SLICES-1:0] egr_map_enable,
  output [4*SLICES-1:0] egr_map_table,
  output [SLICES-1:0] cfg_mask,

  output [SLICES-1:0] action_access,
  output action_write,
  output [7:0] action_addr,
  output [63:0] action_wdata,
  input [64*SLICES-1:0] action_word,

  input [SLICES-1:0] unexpected,
  input [SLICES-1:0] missing,
  input ing_overflow,
  input egr_overflow,

  input ing_busy,
  input egr_busy,
  input [MATCH_LATENCY+5:0] ing_stage_valid,
  input [MATCH_LATENCY+5:0] ing_stage_cfg,
  input [MATCH_LATENCY+5:0] egr_stage_valid,
  input ing_out_valid,
  input ing_out_cfg,
  input egr_out_valid,
  output idle
);

  localparam [7:0] REVISION = 8'd1;
  localparam [4:0] SLICE_COUNT = SLICES[4:0];
  localparam [2:0] LATENCY_FIELD = MATCH_LATENCY[2:0];
  localparam [15:0] INFORMATION = {REVISION, LATENCY_FIELD, SLICE_COUNT};

  integer s;

  // decode of the packet in F0
  wire [2:0] opcode = cfg_next_table[2:0];
  wire [4:0] hops = cfg_next_table[7:3];
  wire execute = (opcode != 3'd0) & (hops == 5'd0);
  wire op_stage_write = execute & (opcode == 3'd1);
  wire op_stage_read = execute & (opcode == 3'd2);
  wire op_write = execute & (opcode == 3'd3);
  wire op_read = execute & (opcode == 3'd4);
  wire op_unknown = execute & (opcode > 3'd4);
  wire op_access = op_write | op_read;

  wire [4:0] map_index = cfg_tag[4:0];
  wire [6:0] action_index = cfg_tag[14:8];
  wire map_index_ok = map_index < SLICE_COUNT;
  wire action_index_ok = action_index < {2'd0, SLICE_COUNT};

  wire at_ing_map = (cfg_tag[15:5] == 11'd0) & map_index_ok;
  wire at_egr_map = (cfg_tag[15:5] == 11'd1) & map_index_ok;
  wire at_error = cfg_tag == 16'h0040;
  wire at_info = cfg_tag == 16'h0041;
  wire at_ing_table = cfg_tag[15:8] == 8'h10;
  wire at_egr_table = cfg_tag[15:8] == 8'h20;
  wire at_action = cfg_tag[15] & action_index_ok;
  wire [SLICES-1:0] action_select = {{(SLICES-1){1'b0}}, 1'b1} << action_index[4:0];
  wire at_register = at_ing_map | at_egr_map | at_error | at_info;
  wire known = at_register | at_ing_table | at_egr_table | at_action;

  wire [4:0] status = op_unknown ? 5'd1 : (op_access & ~known) ? 5'd2 : 5'd0;
  wire [4:0] hops_left = hops - 5'd1;

  reg [63:0] staging;
  reg [15:0] staging_piece;

  always @(*) begin
    case (cfg_tag[1:0])
      2'd0: staging_piece = staging[15:0];
      2'd1: staging_piece = staging[31:16];
      2'd2: staging_piece = staging[47:32];
      default: staging_piece = staging[63:48];
    endcase
  end

  wire [7:0] passed_next_table = (opcode == 3'd0) ? cfg_next_table : {hops_left, opcode};
  wire [7:0] next_reply_next_table = execute ? {status, 3'd0} : passed_next_table;
  wire [15:0] next_reply_pred = op_stage_read ? staging_piece : cfg_data;

  // packet registers, held until the next packet
  reg busy;
  reg [7:0] reply_next_table_q;
  reg [15:0] reply_pred_q;
  reg [4:0] index_q;
  reg [7:0] word_q;
  reg write_q;
  reg target_ing_map;
  reg target_egr_map;
  reg target_error;
  reg target_info;
  reg register_write;
  reg register_read;
  reg [SLICES-1:0] cfg_mask_q;

  wire reply_leaving = ing_out_valid & ing_out_cfg;

  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (cfg_accept)
      busy <= 1'b1;
    else if (reply_leaving)
      busy <= 1'b0;
  end

  assign ing_block = busy & ~reply_leaving;

  always @(posedge clk) begin
    if (cfg_accept) begin
      reply_next_table_q <= next_reply_next_table;
      reply_pred_q <= next_reply_pred;
      index_q <= map_index;
      word_q <= cfg_tag[7:0];
      write_q <= op_write;
      target_ing_map <= at_ing_map;
      target_egr_map <= at_egr_map;
      target_error <= at_error;
      target_info <= at_info;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      register_write <= 1'b0;
      register_read <= 1'b0;
      cfg_mask_q <= {SLICES{1'b0}};
    end else begin
      register_write <= cfg_accept & op_write & at_register;
      register_read <= cfg_accept & op_read & at_register;
      if (cfg_accept)
        cfg_mask_q <= action_select & {SLICES{op_access & at_action}};
    end
  end

  assign reply_next_table = reply_next_table_q;
  assign reply_pred = reply_pred_q;
  assign cfg_mask = cfg_mask_q;

  // map registers, written at the request-mask stage
  wire [SLICES-1:0] index_select = {{(SLICES-1){1'b0}}, 1'b1} << index_q;
  wire ing_map_write = register_write & target_ing_map;
  wire egr_map_write = register_write & target_egr_map;
  wire ing_map_clk;
  wire egr_map_clk;
  reg [5*SLICES-1:0] ing_map;
  reg [5*SLICES-1:0] egr_map;

  halley_clock_gate u_ing_map_gate (
    .clk(clk),
    .enable(ing_map_write | rst),
    .test_mode(test_mode),
    .gclk(ing_map_clk)
  );

  halley_clock_gate u_egr_map_gate (
    .clk(clk),
    .enable(egr_map_write | rst),
    .test_mode(test_mode),
    .gclk(egr_map_clk)
  );

  always @(posedge ing_map_clk) begin
    for (s = 0; s < SLICES; s = s + 1) begin
      if (rst)
        ing_map[5*s +: 5] <= 5'd0;
      else if (ing_map_write & index_select[s])
        ing_map[5*s +: 5] <= staging[4:0];
    end
  end

  always @(posedge egr_map_clk) begin
    for (s = 0; s < SLICES; s = s + 1) begin
      if (rst)
        egr_map[5*s +: 5] <= 5'd0;
      else if (egr_map_write & index_select[s])
        egr_map[5*s +: 5] <= staging[4:0];
    end
  end

  genvar i;

  generate
    for (i = 0; i < SLICES; i = i + 1) begin : gen_map
      assign ing_map_enable[i] = ing_map[5*i+4];
      assign ing_map_table[4*i +: 4] = ing_map[5*i +: 4];
      assign egr_map_enable[i] = egr_map[5*i+4];
      assign egr_map_table[4*i +: 4] = egr_map[5*i +: 4];
    end
  endgenerate

  // error register, a new error wins over a clear in the same cycle
  reg [41:0] error;
  reg [41:0] error_set;
  wire [41:0] error_clear = staging[41:0] & {42{register_write & target_error}};

  always @(*) begin
    error_set = 42'd0;
    for (s = 0; s < SLICES; s = s + 1) begin
      error_set[s] = unexpected[s];
      error_set[20+s] = missing[s];
    end
    error_set[40] = ing_overflow;
    error_set[41] = egr_overflow;
  end

  always @(posedge clk) begin
    if (rst)
      error <= 42'd0;
    else
      error <= (error & ~error_clear) | error_set;
  end

  // register read-back, one register on its way to staging
  reg [41:0] register_value;
  reg [41:0] register_value_q;
  reg register_read_2;

  always @(*) begin
    register_value = 42'd0;
    if (target_error)
      register_value = error;
    if (target_info)
      register_value[15:0] = INFORMATION;
    for (s = 0; s < SLICES; s = s + 1) begin
      if (target_ing_map & index_select[s])
        register_value[4:0] = ing_map[5*s +: 5];
      if (target_egr_map & index_select[s])
        register_value[4:0] = egr_map[5*s +: 5];
    end
  end

  always @(posedge clk) begin
    register_value_q <= register_value;
  end

  always @(posedge clk) begin
    if (rst)
      register_read_2 <= 1'b0;
    else
      register_read_2 <= register_read;
  end

  // table SRAM access, taken once the thread's ready has been low for a
  // cycle, so that nothing in F0 reads the SRAM at the same edge
  reg table_wait;
  reg table_egress;
  reg ing_table_ce_q;
  reg egr_table_ce_q;
  reg table_read_1;
  reg table_read_2;

  wire table_ready_state = table_egress ? egr_ready_state : ing_ready_state;
  wire table_go = table_wait & ~table_ready_state;

  always @(posedge clk) begin
    if (rst) begin
      table_wait <= 1'b0;
      ing_table_ce_q <= 1'b0;
      egr_table_ce_q <= 1'b0;
      table_read_1 <= 1'b0;
      table_read_2 <= 1'b0;
    end else begin
      if (cfg_accept)
        table_wait <= op_access & (at_ing_table | at_egr_table);
      else if (table_go)
        table_wait <= 1'b0;
      ing_table_ce_q <= table_go & ~table_egress;
      egr_table_ce_q <= table_go & table_egress;
      table_read_1 <= (ing_table_ce_q | egr_table_ce_q) & ~write_q;
      table_read_2 <= table_read_1;
    end
  end

  always @(posedge clk) begin
    if (cfg_accept)
      table_egress <= at_egr_table;
  end

  assign egr_block = table_wait & table_egress;
  assign ing_table_ce = ing_table_ce_q;
  assign egr_table_ce = egr_table_ce_q;
  assign table_we = write_q;
  assign table_addr = word_q;
  assign table_wdata = staging[31:0];

  wire [31:0] table_read_word = table_egress ? egr_table_word : ing_table_word;

  // action SRAM access in the slot that the packet won at the arbiter
  wire action_slot = ing_stage_valid[MATCH_LATENCY] & ing_stage_cfg[MATCH_LATENCY];

  reg [SLICES-1:0] action_access_q;
  reg action_read_1;
  reg action_read_2;
  reg action_read_3;
  reg [63:0] readback;

  always @(posedge clk) begin
    if (rst) begin
      action_access_q <= {SLICES{1'b0}};
      action_read_1 <= 1'b0;
      action_read_2 <= 1'b0;
      action_read_3 <= 1'b0;
    end else begin
      action_access_q <= cfg_mask_q & {SLICES{action_slot}};
      action_read_1 <= (|action_access_q) & ~write_q;
      action_read_2 <= action_read_1;
      action_read_3 <= action_read_2;
    end
  end

  assign action_access = action_access_q;
  assign action_write = write_q;
  assign action_addr = word_q;
  assign action_wdata = staging;

  // read-back of the action word, one register on its way to staging
  reg [63:0] action_selected;

  always @(*) begin
    action_selected = 64'd0;
    for (s = 0; s < SLICES; s = s + 1)
      action_selected = action_selected | (action_word[64*s +: 64] & {64{cfg_mask_q[s]}});
  end

  always @(posedge clk) begin
    readback <= action_selected;
  end

  // staging register
  reg stage_write;

  always @(posedge clk) begin
    if (rst)
      stage_write <= 1'b0;
    else
      stage_write <= cfg_accept & op_stage_write;
  end

  wire [3:0] piece_write = {4{stage_write}} & (4'd1 << word_q[1:0]);
  wire staging_load = register_read_2 | table_read_2 | action_read_3;
  wire [63:0] load_value = ({22'd0, register_value_q} & {64{register_read_2}}) | ({32'd0, table_read_word} & {64{table_read_2}}) | (readback & {64{action_read_3}});
  wire staging_clk;

  halley_clock_gate u_staging_gate (
    .clk(clk),
    .enable(rst | stage_write | staging_load),
    .test_mode(test_mode),
    .gclk(staging_clk)
  );

  always @(posedge staging_clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (rst)
        staging[16*s +: 16] <= 16'd0;
      else if (piece_write[s])
        staging[16*s +: 16] <= reply_pred_q;
      else if (staging_load)
        staging[16*s +: 16] <= load_value[16*s +: 16];
    end
  end

  // nothing accepted is still inside, and no transfer can come in
  reg idle_q;

  wire occupied = ing_busy | egr_busy | (|ing_stage_valid) | (|egr_stage_valid) | ing_out_valid | egr_out_valid | busy;

  always @(posedge clk) begin
    if (rst)
      idle_q <= 1'b0;
    else
      idle_q <= ~occupied & ~ing_ready_state & ~egr_ready_state;
  end

  assign idle = idle_q;

endmodule
