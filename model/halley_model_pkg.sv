package halley_model_pkg;

  localparam int SLICES = 20;
  localparam int MATCH_LATENCY = 4;
  localparam int RESULT_STAGES = 6;
  localparam int ISSUE_TO_OUTPUT = MATCH_LATENCY + RESULT_STAGES;
  localparam int ACCEPT_TO_REQUEST = 5;
  localparam int MACROS = SLICES + 2;
  localparam int STATUS_BITS = 1 + 9 * MACROS;
  localparam int CREDIT_LIMIT = 127;
  localparam int REVISION = 1;
  localparam logic [31:0] IDCODE = 32'h1485_4001;
  localparam int ERROR_BITS = 42;

  localparam logic [2:0] OP_DONE = 3'd0;
  localparam logic [2:0] OP_STAGE_WRITE = 3'd1;
  localparam logic [2:0] OP_STAGE_READ = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [4:0] STATUS_DONE = 5'd0;
  localparam logic [4:0] STATUS_OPCODE = 5'd1;
  localparam logic [4:0] STATUS_ADDRESS = 5'd2;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef enum int {
    TARGET_NONE,
    TARGET_MAP,
    TARGET_ERROR,
    TARGET_INFO,
    TARGET_TABLE,
    TARGET_ACTION
  } target_kind_e;

  typedef struct packed {
    target_kind_e kind;
    int           thread;
    int           slice;
    int           word;
  } target_t;

  typedef struct packed {
    logic        valid;
    logic        cfg;
    logic [15:0] tag;
    logic [7:0]  next_table;
    logic [15:0] pred;
    logic        hit;
  } context_out_t;

  typedef struct packed {
    logic        valid;
    logic        thread;
    logic [7:0]  instr;
    logic [19:0] action;
    logic [15:0] stats;
    logic [13:0] meter;
  } lane_t;

  typedef struct packed {
    logic [15:0]                  mask;
    logic [7:0]                   miss_next;
    logic [SLICES-1:0]            request;
    logic [SLICES-1:0][3:0]       table_of;
    bit                           known;
  } lookup_t;

  typedef struct packed {
    context_out_t reply;
    logic [15:0]  reply_known;
    bit           executed;
    target_t      target;
    bit           is_write;
    bit           is_read;
    bit           action_access;
    logic [63:0]  action_word;
    bit           action_word_known;
    bit           egress_change;
  } config_result_t;

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_e;

  function automatic tap_state_e tap_next(tap_state_e state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  function automatic int tap_register_length(logic [3:0] instruction);
    case (instruction)
      IR_IDCODE:       return 32;
      IR_MBIST_CTRL:   return 1;
      IR_MBIST_STATUS: return STATUS_BITS;
      default:         return 1;
    endcase
  endfunction

  function automatic target_t decode_address(logic [15:0] address);
    target_t target;
    int offset;
    target.kind = TARGET_NONE;
    target.thread = 0;
    target.slice = 0;
    target.word = 0;
    if (address < 16'h0020 && int'(address) < SLICES) begin
      target.kind = TARGET_MAP;
      target.slice = int'(address);
    end else if (address >= 16'h0020 && address < 16'h0040 && int'(address) - 32 < SLICES) begin
      target.kind = TARGET_MAP;
      target.thread = 1;
      target.slice = int'(address) - 32;
    end else if (address == 16'h0040) begin
      target.kind = TARGET_ERROR;
    end else if (address == 16'h0041) begin
      target.kind = TARGET_INFO;
    end else if (address[15:8] == 8'h10) begin
      target.kind = TARGET_TABLE;
      target.word = int'(address[7:0]);
    end else if (address[15:8] == 8'h20) begin
      target.kind = TARGET_TABLE;
      target.thread = 1;
      target.word = int'(address[7:0]);
    end else if (address[15]) begin
      offset = int'(address[14:8]);
      if (offset < SLICES) begin
        target.kind = TARGET_ACTION;
        target.slice = offset;
        target.word = int'(address[7:0]);
      end
    end
    return target;
  endfunction

  function automatic lookup_t form_request(logic [31:0] word, bit known,
                                           logic [SLICES-1:0][4:0] map_entries,
                                           logic [15:0] pred);
    lookup_t look;
    logic [15:0] active;
    look = '0;
    look.mask = word[15:0];
    look.miss_next = word[23:16];
    look.known = known;
    active = word[15:0] & pred;
    for (int s = 0; s < SLICES; s++) begin
      if (map_entries[s][4] && active[map_entries[s][3:0]]) begin
        look.request[s] = 1'b1;
        look.table_of[s] = map_entries[s][3:0];
      end
    end
    return look;
  endfunction

  function automatic lane_t pointer_lane(int thread, logic [63:0] word, logic [13:0] entry);
    lane_t lane;
    logic [31:0] wide_entry;
    logic [31:0] sum;
    wide_entry = {18'd0, entry};
    lane.valid = 1'b1;
    lane.thread = thread[0];
    lane.instr = word[15:8];
    sum = ({16'd0, word[31:16]} << 4) + (wide_entry << word[34:32]);
    lane.action = sum[19:0];
    sum = ({20'd0, word[46:35]} << 4) + (wide_entry << word[48:47]);
    lane.stats = sum[15:0];
    sum = ({20'd0, word[60:49]} << 2) + (wide_entry << word[62:61]);
    lane.meter = sum[13:0];
    return lane;
  endfunction

  // first hit in table order, ties to the lower slice
  function automatic context_out_t resolve(logic [15:0] tag, logic [15:0] pred, lookup_t look,
                                           logic [SLICES-1:0] hit,
                                           logic [SLICES-1:0][7:0] hit_next);
    context_out_t out;
    int best_table;
    int best_slice;
    best_table = 16;
    best_slice = -1;
    for (int s = 0; s < SLICES; s++) begin
      if (look.request[s] && hit[s] && int'(look.table_of[s]) < best_table) begin
        best_table = int'(look.table_of[s]);
        best_slice = s;
      end
    end
    out.valid = 1'b1;
    out.cfg = 1'b0;
    out.tag = tag;
    out.pred = pred & ~look.mask;
    out.hit = (best_slice >= 0);
    out.next_table = (best_slice >= 0) ? hit_next[best_slice] : look.miss_next;
    return out;
  endfunction

  class halley_model;

    logic [31:0] table_ram [2][256];
    bit          table_known [2][256];
    logic [63:0] action_ram [SLICES][256];
    bit          action_known [SLICES][256];
    logic [SLICES-1:0][4:0] map [2];
    logic [63:0] staging;
    logic [63:0] staging_known;
    logic [ERROR_BITS-1:0] error;
    int          credit [2];
    int          priority_thread;

    function new();
      forget_memories();
      reset();
    endfunction

    function void reset();
      map[0] = '0;
      map[1] = '0;
      staging = '0;
      staging_known = '1;
      error = '0;
      credit[0] = 0;
      credit[1] = 0;
      priority_thread = 0;
    endfunction

    function void forget_memories();
      for (int w = 0; w < 256; w++) begin
        table_known[0][w] = 0;
        table_known[1][w] = 0;
        for (int s = 0; s < SLICES; s++) action_known[s][w] = 0;
      end
    endfunction

    function void set_table(int thread, int word, logic [31:0] value);
      table_ram[thread][word] = value;
      table_known[thread][word] = 1;
    endfunction

    function void set_action(int slice, int word, logic [63:0] value, bit known = 1);
      action_ram[slice][word] = value;
      action_known[slice][word] = known;
    endfunction

    function lookup_t lookup(int thread, logic [7:0] next_table, logic [15:0] pred);
      return form_request(table_ram[thread][next_table], table_known[thread][next_table],
                          map[thread], pred);
    endfunction

    // priority rotates only on a conflict
    function void arbitrate(bit valid0, logic [SLICES-1:0] mask0,
                            bit valid1, logic [SLICES-1:0] mask1,
                            output bit issue0, output bit issue1);
      issue0 = valid0;
      issue1 = valid1;
      if (valid0 && valid1 && (mask0 & mask1) != '0) begin
        if (priority_thread == 0) begin
          issue1 = 0;
          priority_thread = 1;
        end else begin
          issue0 = 0;
          priority_thread = 0;
        end
      end
    endfunction

    function void credit_edge(int thread, bit credit_in, bit transfer);
      if (credit_in && !transfer && credit[thread] == CREDIT_LIMIT)
        error[40 + thread] = 1'b1;
      else
        credit[thread] = credit[thread] + int'(credit_in) - int'(transfer);
    endfunction

    function void result_missing(int slice);
      error[20 + slice] = 1'b1;
    endfunction

    function void result_unexpected(int slice);
      error[slice] = 1'b1;
    endfunction

    function logic [63:0] information();
      logic [63:0] value;
      value = '0;
      value[4:0] = 5'(SLICES);
      value[7:5] = 3'(MATCH_LATENCY);
      value[15:8] = 8'(REVISION);
      return value;
    endfunction

    function void apply_action_write(int slice, int word, logic [63:0] value, bit known);
      action_ram[slice][word] = value;
      action_known[slice][word] = known;
    endfunction

    // A packet executes at acceptance, except an action write, which the caller applies when
    // the packet passes the slice, because contexts are ordered against it there.
    function config_result_t execute(logic [15:0] tag, logic [7:0] next_table, logic [15:0] pred);
      config_result_t result;
      logic [2:0] opcode;
      logic [4:0] hop;
      logic [4:0] status;
      target_t target;
      int piece;
      result = '0;
      result.reply.valid = 1'b1;
      result.reply.cfg = 1'b1;
      result.reply.tag = tag;
      result.reply.next_table = next_table;
      result.reply.pred = pred;
      result.reply.hit = 1'b0;
      result.reply_known = '1;
      opcode = next_table[2:0];
      hop = next_table[7:3];
      if (opcode == OP_DONE) return result;
      if (hop != 0) begin
        result.reply.next_table = {hop - 5'd1, opcode};
        return result;
      end
      result.executed = 1;
      status = STATUS_DONE;
      piece = int'(tag[1:0]);
      target = decode_address(tag);
      result.target = target;
      case (opcode)
        OP_STAGE_WRITE: begin
          staging[16*piece +: 16] = pred;
          staging_known[16*piece +: 16] = '1;
        end
        OP_STAGE_READ: begin
          result.reply.pred = staging[16*piece +: 16];
          result.reply_known = staging_known[16*piece +: 16];
        end
        OP_WRITE: begin
          result.is_write = 1;
          case (target.kind)
            TARGET_MAP: begin
              map[target.thread][target.slice] = staging[4:0];
              result.egress_change = (target.thread == 1);
            end
            TARGET_ERROR: error = error & ~staging[ERROR_BITS-1:0];
            TARGET_INFO: ;
            TARGET_TABLE: begin
              table_ram[target.thread][target.word] = staging[31:0];
              table_known[target.thread][target.word] = (staging_known[31:0] == '1);
              result.egress_change = (target.thread == 1);
            end
            TARGET_ACTION: begin
              result.action_access = 1;
              result.action_word = staging;
              result.action_word_known = (staging_known == '1);
            end
            default: status = STATUS_ADDRESS;
          endcase
        end
        OP_READ: begin
          result.is_read = 1;
          case (target.kind)
            TARGET_MAP: begin
              staging = {59'd0, map[target.thread][target.slice]};
              staging_known = '1;
            end
            TARGET_ERROR: begin
              staging = {{(64-ERROR_BITS){1'b0}}, error};
              staging_known = '1;
            end
            TARGET_INFO: begin
              staging = information();
              staging_known = '1;
            end
            TARGET_TABLE: begin
              staging = {32'd0, table_ram[target.thread][target.word]};
              staging_known = table_known[target.thread][target.word] ? '1 : 64'hFFFF_FFFF_0000_0000;
            end
            TARGET_ACTION: begin
              result.action_access = 1;
              staging = action_ram[target.slice][target.word];
              staging_known = action_known[target.slice][target.word] ? '1 : '0;
            end
            default: status = STATUS_ADDRESS;
          endcase
        end
        default: status = STATUS_OPCODE;
      endcase
      result.reply.next_table = {status, 3'd0};
      return result;
    endfunction

  endclass

endpackage
