module halley_mbist_ctrl (
  input clk,
  input rst,
  input start,
  input idle,
  output hold,
  output bist_sel,
  output done,
  output op_valid,
  output op_write,
  output [7:0] op_addr,
  output [2:0] op_background,
  output op_invert,
  output op_clear
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_HOLD = 3'd1;
  localparam [2:0] STATE_CLEAR = 3'd2;
  localparam [2:0] STATE_RUN = 3'd3;
  localparam [2:0] STATE_DRAIN = 3'd4;
  localparam [2:0] STATE_DONE = 3'd5;

  localparam [2:0] LAST_BACKGROUND = 3'd6;
  localparam [2:0] LAST_ELEMENT = 3'd5;

  // idle is sampled from the 4th edge after hold, because a transfer can
  // still be accepted in the cycle after hold rises and the registered idle
  // shows it one cycle later
  localparam [2:0] SETTLE_CYCLES = 3'd4;

  // four edges through the collar pipeline, and one more so that the status
  // has settled before done rises
  localparam [2:0] DRAIN_CYCLES = 3'd5;

  reg [2:0] state;
  reg [2:0] wait_count;
  reg hold_out;
  reg select_out;
  reg done_out;

  // march position
  reg [2:0] background;
  reg [2:0] element;
  reg [7:0] count;
  reg second;

  // elements: w0, up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), r0
  wire single = (element == 3'd0) | (element == LAST_ELEMENT);
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire ones_first = (element == 3'd2) | (element == 3'd4);
  wire write_now = (element == 3'd0) | second;
  wire invert_now = ~single & (second ^ ones_first);

  wire pair_done = single | second;
  wire element_done = pair_done & (count == 8'hFF);
  wire background_done = element_done & (element == LAST_ELEMENT);
  wire run_done = background_done & (background == LAST_BACKGROUND);
  wire issue = (state == STATE_CLEAR) | (state == STATE_RUN);

  reg valid_out;
  reg write_out;
  reg [7:0] addr_out;
  reg [2:0] background_out;
  reg invert_out;
  reg clear_out;

  // sequencer
  always @(posedge clk) begin
    if (rst | ~start) begin
      state <= STATE_IDLE;
      hold_out <= 1'b0;
      select_out <= 1'b0;
      done_out <= 1'b0;
      valid_out <= 1'b0;
      clear_out <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_HOLD;
          hold_out <= 1'b1;
        end
        STATE_HOLD: begin
          if ((wait_count >= SETTLE_CYCLES - 3'd1) & idle) begin
            state <= STATE_CLEAR;
            select_out <= 1'b1;
            clear_out <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_RUN;
          valid_out <= 1'b1;
          clear_out <= 1'b0;
        end
        STATE_RUN: begin
          if (run_done)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          valid_out <= 1'b0;
          if (wait_count == DRAIN_CYCLES - 3'd1) begin
            state <= STATE_DONE;
            done_out <= 1'b1;
          end
        end
        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // settle and drain counter
  always @(posedge clk) begin
    if ((state == STATE_IDLE) | (state == STATE_RUN))
      wait_count <= 3'd0;
    else if (wait_count != 3'd7)
      wait_count <= wait_count + 3'd1;
  end

  // march position and operation register
  always @(posedge clk) begin
    if (state == STATE_HOLD) begin
      background <= 3'd0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
    end else if (issue) begin
      second <= ~pair_done;
      if (pair_done)
        count <= count + 8'd1;
      if (background_done)
        element <= 3'd0;
      else if (element_done)
        element <= element + 3'd1;
      if (background_done)
        background <= background + 3'd1;
    end
  end

  always @(posedge clk) begin
    write_out <= write_now;
    addr_out <= descending ? ~count : count;
    background_out <= background;
    invert_out <= invert_now;
  end

  assign hold = hold_out;
  assign bist_sel = select_out;
  assign done = done_out;
  assign op_valid = valid_out;
  assign op_write = write_out;
  assign op_addr = addr_out;
  assign op_background = background_out;
  assign op_invert = invert_out;
  assign op_clear = clear_out;

endmodule
