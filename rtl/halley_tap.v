module halley_tap #(
  parameter [31:0] IDCODE = 32'h14854001,
  parameter STATUS_BITS = 162
) (
  input tck,
  input tms,
  input tdi,
  input trst_n,
  output tdo,
  output tdo_en,
  input clk,
  input test_mode,
  output bist_run,
  input bist_done,
  input [STATUS_BITS-1:0] bist_status
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE = 4'hC;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hD;

  localparam [3:0] INSTR_IDCODE = 4'b0001;
  localparam [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam [3:0] INSTR_MBIST_STATUS = 4'b1001;

  localparam STATUS_LENGTH = STATUS_BITS + 1;

  // controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  wire in_reset = state == TEST_LOGIC_RESET;
  wire capture_dr = state == CAPTURE_DR;
  wire shift_dr = state == SHIFT_DR;
  wire update_dr = state == UPDATE_DR;
  wire shift_ir = state == SHIFT_IR;

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (shift_ir)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= INSTR_IDCODE;
    else if (in_reset)
      instruction <= INSTR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // EXTEST, SAMPLE/PRELOAD and every unknown code select the bypass register
  wire select_idcode = instruction == INSTR_IDCODE;
  wire select_control = instruction == INSTR_MBIST_CTRL;
  wire select_status = instruction == INSTR_MBIST_STATUS;
  wire select_bypass = ~(select_idcode | select_control | select_status);

  // data registers move to clk in test_mode so that scan shifts them at speed
  wire dr_clock;

  halley_clock_mux u_dr_clock_mux (
    .clk_func(tck),
    .clk_test(clk),
    .select(test_mode),
    .clk_out(dr_clock)
  );

  // bypass
  reg bypass;

  always @(posedge dr_clock) begin
    if (select_bypass & capture_dr)
      bypass <= 1'b0;
    else if (select_bypass & shift_dr)
      bypass <= tdi;
  end

  // identification
  reg [31:0] idcode_shift;

  always @(posedge dr_clock) begin
    if (select_idcode & capture_dr)
      idcode_shift <= IDCODE;
    else if (select_idcode & shift_dr)
      idcode_shift <= {tdi, idcode_shift[31:1]};
  end

  // bist control
  reg control_shift;
  reg run;

  always @(posedge dr_clock) begin
    if (select_control & capture_dr)
      control_shift <= run;
    else if (select_control & shift_dr)
      control_shift <= tdi;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      run <= 1'b0;
    else if (in_reset)
      run <= 1'b0;
    else if (select_control & update_dr)
      run <= control_shift;
  end

  assign bist_run = run;

  // bist status, loaded only while the engine reports done
  wire done_synced;
  reg [STATUS_LENGTH-1:0] status_shift;

  halley_sync u_done_sync (
    .clk(dr_clock),
    .d(bist_done),
    .q(done_synced)
  );

  always @(posedge dr_clock) begin
    if (select_status & capture_dr)
      status_shift <= done_synced ? {bist_status, 1'b1} : {STATUS_LENGTH{1'b0}};
    else if (select_status & shift_dr)
      status_shift <= {tdi, status_shift[STATUS_LENGTH-1:1]};
  end

  // tdo on the falling edge
  reg tdo_bit;
  reg shifting;

  wire dr_out = select_idcode ? idcode_shift[0] :
                select_status ? status_shift[0] :
                select_control ? control_shift : bypass;
  wire shift_window = shift_ir | shift_dr | (state == EXIT1_IR) | (state == EXIT1_DR);

  always @(negedge tck) begin
    if (shift_ir | shift_dr)
      tdo_bit <= shift_ir ? ir_shift[0] : dr_out;
    shifting <= shift_ir | shift_dr;
  end

  // the falling-edge flop has no reset, so the controller state masks it and
  // trst_n turns tdo_en off at once
  assign tdo = tdo_bit;
  assign tdo_en = shifting & shift_window;

endmodule
