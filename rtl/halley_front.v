module halley_front #(
  parameter SLICES = 16,
  parameter CONFIG = 0,
  parameter DEPTH = 6
) (
  input clk,
  input rst,
  input test_mode,
  input ready_en,

  input in_valid,
  input in_cfg,
  input [15:0] in_tag,
  input [7:0] in_next_table,
  input [15:0] in_pred,
  output in_ready,
  input credit,

  input hold,
  input block,
  output ready_state,
  output credit_overflow,
  output busy,

  output cfg_accept,
  output [15:0] cfg_tag,
  output [7:0] cfg_next_table,
  output [15:0] cfg_data,
  input table_ce,
  input table_we,
  input [7:0] table_addr,
  input [31:0] table_wdata,
  output [31:0] table_word,
  input [SLICES-1:0] map_enable,
  input [4*SLICES-1:0] map_table,
  input [SLICES-1:0] cfg_mask,

  output head_valid,
  output [SLICES-1:0] head_mask,
  output head_cfg,
  output [4*SLICES-1:0] head_table,
  output [15:0] head_tag,
  output [15:0] head_pred,
  output [7:0] head_default,
  input issue,

  input bist_sel,
  input op_valid,
  input op_write,
  input [7:0] op_addr,
  input [2:0] op_background,
  input op_invert,
  input op_clear,
  output bist_fail,
  output [7:0] bist_fail_addr
);

  integer k;
  genvar i;

  // F0 input register, loaded from the pins every cycle
  reg f0_valid;
  reg [15:0] f0_tag;
  reg [7:0] f0_next_table;
  reg [15:0] f0_pred;
  reg credit_pin;

  always @(posedge clk) begin
    f0_valid <= in_valid;
    f0_tag <= in_tag;
    f0_next_table <= in_next_table;
    f0_pred <= in_pred;
    credit_pin <= credit;
  end

  // ready as driven in the cycle that F0 sampled
  reg f0_ready;
  reg ready_q;

  always @(posedge clk) begin
    if (rst)
      f0_ready <= 1'b0;
    else
      f0_ready <= in_ready;
  end

  wire accepted = f0_valid & f0_ready;
  wire f0_cfg;
  wire f2_cfg;
  wire packet = f0_cfg;
  wire packet_accepted = accepted & packet;

  // a packet taken in this cycle must drop ready at once, before the
  // registered ready knows of it, so the term joins ready_en here
  assign in_ready = ready_en & ready_q & ~packet_accepted;

  assign cfg_accept = packet_accepted;
  assign cfg_tag = f0_tag;
  assign cfg_next_table = f0_next_table;
  assign cfg_data = f0_pred;

  // credits
  reg [6:0] credits;
  reg credit_live;

  wire credit_in = credit_pin & credit_live;
  wire credit_full = &credits;
  wire credit_drop = credit_in & credit_full & ~accepted;
  wire credit_add = credit_in & ~credit_drop;
  wire [6:0] credits_next = credits + {6'd0, credit_add} - {6'd0, accepted};

  always @(posedge clk) begin
    if (rst) begin
      credits <= 7'd0;
      credit_live <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_live <= 1'b1;
    end
  end

  assign credit_overflow = credit_drop;

  // F1 table read
  wire context_read = accepted & ~packet;
  wire sram_ce = context_read | table_ce;
  wire sram_we = table_ce & table_we;
  wire [7:0] sram_addr = table_ce ? table_addr : f0_next_table;

  reg f1_valid;
  reg f1_read;
  reg [15:0] f1_tag;
  reg [15:0] f1_pred;

  always @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f1_read <= 1'b0;
    end else begin
      f1_valid <= accepted;
      f1_read <= sram_ce & ~sram_we;
    end
  end

  always @(posedge clk) begin
    f1_tag <= f0_tag;
    f1_pred <= f0_pred;
  end

  wire table_bist_ce;
  wire table_bist_we;
  wire [7:0] table_bist_addr;
  wire [31:0] table_bist_wdata;
  wire [31:0] table_rdata;

  halley_sram_table u_table_ram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(table_wdata),
    .bist_sel(bist_sel),
    .bist_ce(table_bist_ce),
    .bist_we(table_bist_we),
    .bist_addr(table_bist_addr),
    .bist_wdata(table_bist_wdata),
    .rdata(table_rdata)
  );

  halley_mbist_collar #(
    .WIDTH(32)
  ) u_table_collar (
    .clk(clk),
    .rst(rst),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_clear(op_clear),
    .sram_ce(table_bist_ce),
    .sram_we(table_bist_we),
    .sram_addr(table_bist_addr),
    .sram_wdata(table_bist_wdata),
    .sram_rdata(table_rdata),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  // F2 table word, taken only in the cycle after a read
  wire word_clk;
  reg [31:0] word;

  halley_clock_gate u_word_gate (
    .clk(clk),
    .enable(f1_read),
    .test_mode(test_mode),
    .gclk(word_clk)
  );

  always @(posedge word_clk) begin
    word <= table_rdata;
  end

  assign table_word = word;

  reg f2_valid;
  reg [15:0] f2_tag;
  reg [15:0] f2_pred;

  always @(posedge clk) begin
    if (rst)
      f2_valid <= 1'b0;
    else
      f2_valid <= f1_valid;
  end

  always @(posedge clk) begin
    f2_tag <= f1_tag;
    f2_pred <= f1_pred;
  end

  // F3 request mask
  wire [15:0] table_mask = word[15:0];
  wire [15:0] active = table_mask & f2_pred;
  reg [SLICES-1:0] request;

  always @(*) begin
    for (k = 0; k < SLICES; k = k + 1)
      request[k] = map_enable[k] & active[map_table[4*k +: 4]];
  end

  wire incoming_valid = f2_valid;
  wire [SLICES-1:0] incoming_mask = f2_cfg ? cfg_mask : request;
  wire [15:0] incoming_pred = f2_pred & ~table_mask;
  wire [7:0] incoming_default = word[23:16];

  // queue slots, the head slot included
  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] read_slot;
  reg [2:0] count;

  wire [DEPTH-1:0] write_slot_next = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
  wire [DEPTH-1:0] read_slot_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  wire [DEPTH*SLICES-1:0] slot_mask;
  wire [DEPTH*4*SLICES-1:0] slot_table;
  wire [DEPTH*16-1:0] slot_tag;
  wire [DEPTH*16-1:0] slot_pred;
  wire [DEPTH*8-1:0] slot_default;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_slot
      wire slot_clk;
      reg [SLICES-1:0] mask_q;
      reg [4*SLICES-1:0] table_q;
      reg [15:0] tag_q;
      reg [15:0] pred_q;
      reg [7:0] default_q;

      halley_clock_gate u_slot_gate (
        .clk(clk),
        .enable(incoming_valid & write_slot[i]),
        .test_mode(test_mode),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk) begin
        mask_q <= incoming_mask;
        table_q <= map_table;
        tag_q <= f2_tag;
        pred_q <= incoming_pred;
        default_q <= incoming_default;
      end

      assign slot_mask[i*SLICES +: SLICES] = mask_q;
      assign slot_table[i*4*SLICES +: 4*SLICES] = table_q;
      assign slot_tag[i*16 +: 16] = tag_q;
      assign slot_pred[i*16 +: 16] = pred_q;
      assign slot_default[i*8 +: 8] = default_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 3'd0;
    end else begin
      if (incoming_valid)
        write_slot <= write_slot_next;
      if (issue)
        read_slot <= read_slot_next;
      count <= count + {2'd0, incoming_valid} - {2'd0, issue};
    end
  end

  // head slot fields through the registered read pointer
  reg [4*SLICES-1:0] read_table;
  reg [15:0] read_tag;
  reg [15:0] read_pred;
  reg [7:0] read_default;
  reg [SLICES-1:0] second_mask;

  always @(*) begin
    read_table = {4*SLICES{1'b0}};
    read_tag = 16'd0;
    read_pred = 16'd0;
    read_default = 8'd0;
    second_mask = {SLICES{1'b0}};
    for (k = 0; k < DEPTH; k = k + 1) begin
      read_table = read_table | (slot_table[k*4*SLICES +: 4*SLICES] & {4*SLICES{read_slot[k]}});
      read_tag = read_tag | (slot_tag[k*16 +: 16] & {16{read_slot[k]}});
      read_pred = read_pred | (slot_pred[k*16 +: 16] & {16{read_slot[k]}});
      read_default = read_default | (slot_default[k*8 +: 8] & {8{read_slot[k]}});
      second_mask = second_mask | (slot_mask[k*SLICES +: SLICES] & {SLICES{read_slot_next[k]}});
    end
  end

  // the head mask has its own register, so issue only chooses between two
  // values that settle early in the cycle
  reg head_valid_q;
  reg [SLICES-1:0] head_mask_q;

  wire has_head = count != 3'd0;
  wire has_second = count > 3'd1;
  wire [SLICES-1:0] fresh_mask = incoming_valid ? incoming_mask : {SLICES{1'b0}};
  wire [SLICES-1:0] stay_mask = has_head ? head_mask_q : fresh_mask;
  wire [SLICES-1:0] advance_mask = has_second ? second_mask : fresh_mask;
  wire stay_valid = has_head | incoming_valid;
  wire advance_valid = has_second | incoming_valid;

  always @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_mask_q <= {SLICES{1'b0}};
    end else begin
      head_valid_q <= issue ? advance_valid : stay_valid;
      head_mask_q <= issue ? advance_mask : stay_mask;
    end
  end

  assign head_valid = head_valid_q;
  assign head_mask = head_mask_q;
  assign head_table = read_table;
  assign head_tag = read_tag;
  assign head_pred = read_pred;
  assign head_default = read_default;

  // configuration packet flags, ingress only
  generate
    if (CONFIG != 0) begin : gen_packet
      reg f0_q;
      reg f1_q;
      reg f2_q;
      reg [DEPTH-1:0] slot_q;
      reg head_q;
      reg second;
      integer j;

      always @(posedge clk) begin
        f0_q <= in_cfg;
        f1_q <= f0_q;
        f2_q <= f1_q;
      end

      always @(posedge clk) begin
        for (j = 0; j < DEPTH; j = j + 1) begin
          if (incoming_valid & write_slot[j])
            slot_q[j] <= f2_q;
        end
      end

      always @(*) begin
        second = 1'b0;
        for (j = 0; j < DEPTH; j = j + 1)
          second = second | (slot_q[j] & read_slot_next[j]);
      end

      wire fresh = incoming_valid & f2_q;
      wire stay = has_head ? head_q : fresh;
      wire advance = has_second ? second : fresh;

      always @(posedge clk) begin
        if (rst)
          head_q <= 1'b0;
        else
          head_q <= issue ? advance : stay;
      end

      assign f0_cfg = f0_q;
      assign f2_cfg = f2_q;
      assign head_cfg = head_q;
    end else begin : gen_context
      assign f0_cfg = 1'b0;
      assign f2_cfg = 1'b0;
      assign head_cfg = 1'b0;
    end
  endgenerate

  // ready assumes no issue before the next edge, which keeps issue off this
  // path, so F0 to F2, the queue and a transfer in this cycle and the next
  // must fit in DEPTH slots
  wire [3:0] occupancy = {1'b0, count} + {3'd0, accepted} + {3'd0, f1_valid} + {3'd0, f2_valid} + {3'd0, ready_q};
  wire space_ok = occupancy < DEPTH;
  wire credit_ok = credits_next > {6'd0, ready_q};
  wire ready_next = credit_ok & space_ok & ~hold & ~block & ~packet_accepted;

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign ready_state = ready_q;
  assign busy = accepted | f1_valid | f2_valid | head_valid_q;

endmodule
