// Block-Cholesky unit: factors block rows 0 and 1 of the system matrix, then runs forward and back
// substitution for both data halves at once. The factor is one column Cholesky of the 2K x 2K
// matrix [[T0, T1^H], [T1, T0]]: for each column we preload the column from u_corr, subtract the
// products of the earlier columns read from u_fact, send the diagonal through the reciprocal square
// root, scale the column and write it back. In the substitutions every factor word read feeds the
// same op on two lanes, one per half, and the scaling of a finished row runs beside the next row.
//
// Decisions are presented to the lanes six cycles later, when the words read for them have
// arrived: the factor addresses take a cycle of their own after the decision.
module jd_bchol_unit
  import jd_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // phase control
  input  logic                bfact_go,
  output logic                bfact_done,
  input  logic                subst_go,
  output logic                subst_done,
  input  logic [4:0]          cfg_users,
  input  logic [4:0]          pivot_scale,

  // memories
  output ram_req_t            corr_req,
  input  logic [31:0]         corr_rdata,
  output ram_req_t            fact_req,
  input  logic [31:0]         fact_rdata,
  output ram_req_t            cov_req,
  input  logic [31:0]         cov_rdata,
  output ram_req_t            mf_req,
  input  logic [31:0]         mf_rdata,
  output ram_req_t            res_req,
  input  logic [31:0]         res_rdata,

  // lane op and read bundles
  output logic [LANES-1:0]    op_valid,
  output logic [LANES-1:0]    op_clear,
  output logic [LANES-1:0]    op_negate,
  output logic [LANES-1:0]    op_load,
  output logic [LANES-1:0]    op_diag,
  output logic [LANES-1:0]    op_scale,
  output logic [LANES-1:0]    op_recip,
  output logic [LANES-1:0]    op_conj_a,
  output logic [LANES-1:0]    op_conj_b,
  output logic [3*LANES-1:0]  op_entry,
  output logic [5*LANES-1:0]  op_shift,
  output logic [32*LANES-1:0] op_a,
  output logic [32*LANES-1:0] op_b,
  output logic [LANES-1:0]    rd_valid,
  output logic [3*LANES-1:0]  rd_entry,
  output logic [6*LANES-1:0]  rd_shift,
  input  logic [32*LANES-1:0] res_word,

  // reciprocal square root
  output logic                rsqrt_req,
  output logic [2:0]          rsqrt_lane,
  input  logic                recip_valid,
  input  logic [11:0]         recip_r,
  input  logic [2:0]          recip_t
);

  localparam int PAIRS = LANES / 2;
  localparam logic [5:0] SHIFT_SCALED = 6'd6;
  localparam int LINE = 16;
  localparam int LINE_READ = 10;
  localparam int LINE_WRITE = 15;

  typedef enum logic [2:0] {
    SRC_CORR,
    SRC_FACT,
    SRC_RES,
    SRC_HALF,
    SRC_COLUMN,
    SRC_RESULT
  } source_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic       dual;
    logic [2:0] entry;
    logic       load;
    logic       scale;
    logic       diag;
    logic       conj_a;
    logic       negate;
    logic [4:0] shift;
    source_t    source_a;
    source_t    source_b;
    logic       second;
    logic [2:0] second_lane;
    logic [2:0] second_entry;
    logic [2:0] result_lane;
  } issue_t;

  // result word of one lane, zero for an index past the last lane
  function automatic logic [31:0] lane_result(input logic [32*LANES-1:0] words, input int index);
    lane_result = '0;
    for (int l = 0; l < LANES; l++) begin
      if (l == index) begin
        lane_result = words[32*l +: 32];
      end
    end
  endfunction

  // lane of half 0 for a user in the substitutions
  function automatic logic [2:0] pair_lane(input logic [3:0] index);
    pair_lane = 3'(2 * (32'(index) % PAIRS));
  endfunction

  // triangular offsets i (i - 1) / 2
  function automatic logic [6:0] triangle(input logic [3:0] i);
    triangle = 7'((32'(i) * (32'(i) - 1)) / 2);
  endfunction

  // A factor word is named in the decision cycle by its block and its row and column within the
  // block, and its address is formed in the next cycle.
  typedef enum logic [1:0] {
    BLOCK_B1,
    BLOCK_L0,
    BLOCK_L1
  } block_t;

  typedef struct packed {
    block_t     block;
    logic [3:0] row;
    logic [3:0] column;
  } word_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic       dual;
    logic [2:0] entry;
    logic       write;
    word_t      word;
  } readout_t;

  // factor word (i, m), i > m, of the 2K x 2K factor
  function automatic word_t factor_word(input logic [4:0] i, input logic [4:0] m, input logic [4:0] k);
    factor_word.row = (i < k) ? i[3:0] : 4'(i - k);
    factor_word.column = (m < k) ? m[3:0] : 4'(m - k);
    if (i < k) begin
      factor_word.block = BLOCK_L0;
    end else if (m < k) begin
      factor_word.block = BLOCK_B1;
    end else begin
      factor_word.block = BLOCK_L1;
    end
  endfunction

  function automatic logic [8:0] word_address(input word_t word);
    case (word.block)
      BLOCK_B1: word_address = {1'b0, word.row, word.column};
      BLOCK_L0: word_address = 9'd256 + 9'(triangle(word.row)) + 9'(word.column);
      default:  word_address = 9'd384 + 9'(triangle(word.row)) + 9'(word.column);
    endcase
  endfunction

  typedef enum logic [3:0] {
    S_IDLE,
    S_PRELOAD,
    S_SWEEP,
    S_PIVOT,
    S_SCALE,
    S_DRAIN,
    S_ROW,
    S_FINAL_WRITE,
    S_FINISH
  } state_t;

  typedef enum logic [2:0] {
    R_PRELOAD,
    R_BLOCK,
    R_LOWER,
    R_WRITE,
    R_LOWER_OLD,
    R_CARRY,
    R_LOWER_LAST
  } slot_t;

  state_t     state;
  logic       factor_mode;
  logic [4:0] users;
  logic [3:0] user_last;
  logic [5:0] size;
  logic [4:0] scale_g;

  // factor counters: column, row and sweep, with the lane and entry of row and column
  logic [4:0] column;
  logic [2:0] column_lane;
  logic [2:0] column_entry;
  logic [4:0] row;
  logic [2:0] row_lane;
  logic [2:0] row_entry;
  logic [4:0] sweep;
  logic [3:0] since_diag;
  logic       recip_pending;
  logic [4:0] recip_column;

  // substitution counters
  logic       backward;
  logic [4:0] symbol;
  logic [3:0] user;
  logic [3:0] term;
  slot_t      slot;

  // decision of this cycle
  issue_t     issue;
  ram_req_t   corr_next;
  ram_req_t   fact_next;
  ram_req_t   mf_next;
  ram_req_t   cov_next;
  ram_req_t   res_next;
  word_t      fact_word;
  word_t      res_word_name;
  logic       request_now;
  logic       scale_issue;
  logic       advance;

  // row-wise helpers of the factor
  logic       row_low;
  logic       column_low;
  logic [3:0] row_rel;
  logic [3:0] column_rel;
  logic [8:0] corr_address;
  word_t      sweep_word;
  word_t      second_word;
  word_t      column_word_name;

  assign row_low = (row < users);
  assign column_low = (column < users);
  assign row_rel = row_low ? row[3:0] : 4'(row - users);
  assign column_rel = column_low ? column[3:0] : 4'(column - users);
  assign sweep_word = factor_word(row, sweep, users);
  assign second_word = factor_word(row + 5'd1, sweep, users);
  assign column_word_name = factor_word(row, column, users);

  always_comb begin
    if (row_low) begin
      corr_address = {1'b0, row_rel, column_rel};
    end else if (column_low) begin
      corr_address = {1'b1, row_rel, column_rel};
    end else begin
      corr_address = {1'b0, row_rel, column_rel};
    end
  end

  // substitution helpers
  // In row j the previous row's result comes straight from the lanes, and the result of the row
  // before that is written to memory just before the product that reads it. The last two results
  // of a block row are carried into the next one and written before the products that read them.
  logic [3:0] previous;
  logic [3:0] older;
  logic       has_block;
  logic       has_previous;
  logic       has_older;
  logic       has_lower;
  logic [3:0] lower_first;
  logic [3:0] lower_last;
  logic [3:0] block_first;
  logic [3:0] block_last;
  logic [3:0] block_next;
  logic [3:0] carry_older_user;
  logic [3:0] carry_latest_user;
  logic       carry_older;
  logic       carry_latest;
  logic [3:0] carry_user;
  logic [2:0] user_lane;
  logic [2:0] user_entry;
  logic [4:0] block_symbol;
  slot_t      after_block;

  // These two follow the row a cycle late, which is early enough: every row starts with its
  // preload, and neither is used in that slot.
  always_ff @(posedge clk) begin
    previous <= backward ? user + 4'd1 : user - 4'd1;
    older <= backward ? user + 4'd2 : user - 4'd2;
  end

  assign has_block = backward ? (symbol != 5'd21) : (symbol != 5'd0);
  assign has_previous = backward ? (user != user_last) : (user != 4'd0);
  assign has_older = backward ? (5'(user) + 5'd2 <= 5'(user_last)) : (user >= 4'd2);
  assign has_lower = backward ? (5'(user) + 5'd3 <= 5'(user_last)) : (user >= 4'd3);
  assign lower_first = backward ? user_last : 4'd0;
  assign lower_last = backward ? user + 4'd3 : user - 4'd3;
  assign block_symbol = backward ? symbol + 5'd1 : symbol - 5'd1;
  assign block_first = backward ? user_last : 4'd0;
  assign block_last = backward ? 4'd0 : user_last;
  assign block_next = backward ? term - 4'd1 : term + 4'd1;
  assign carry_older_user = backward ? 4'd1 : user_last - 4'd1;
  assign carry_latest_user = backward ? 4'd0 : user_last;
  assign carry_user = carry_older ? carry_older_user : carry_latest_user;
  assign user_lane = pair_lane(user);
  assign user_entry = 3'(32'(user) / PAIRS);

  always_comb begin
    if (has_lower) begin
      after_block = R_LOWER;
    end else if (has_older) begin
      after_block = R_WRITE;
    end else begin
      after_block = R_LOWER_LAST;
    end
  end

  // scaling of a finished substitution row, beside the next row
  logic       scale_pending;
  logic [3:0] scale_user;
  logic       scale_first_row;
  logic [3:0] scale_wait;
  logic       result_valid;
  logic [3:0] result_user;
  logic [3:0] result_wait;
  logic       prior_valid;
  logic [3:0] prior_user;
  logic [3:0] prior_wait;
  logic [2:0] scale_lane;
  logic [2:0] scale_entry;

  assign scale_issue = scale_pending && (scale_wait == 4'd0);
  assign scale_lane = pair_lane(scale_user);
  assign scale_entry = 3'(32'(scale_user) / PAIRS);

  // The last two results are tracked, since a row writes the older one and multiplies by the
  // newer. A result is ready to be written once the lanes hold it, and ready for a product five
  // cycles earlier, since the product takes it from the lanes in its last cycle before it is
  // presented. The newest result of a user is the one that counts, and a user whose scaling op is
  // still pending is not ready, whatever an earlier block row left behind.
  function automatic logic result_ready(input logic [3:0] index, input logic early);
    logic [3:0] limit;
    limit = early ? 4'd5 : 4'd0;
    if (scale_pending && scale_user == index) begin
      result_ready = 1'b0;
    end else if (result_valid && result_user == index) begin
      result_ready = (result_wait <= limit);
    end else begin
      result_ready = prior_valid && (prior_user == index) && (prior_wait <= limit);
    end
  endfunction

  // readout line: read at tap LINE_READ, write at tap LINE_WRITE
  readout_t readout_next;
  readout_t line [LINE];
  logic     line_busy;

  always_comb begin
    line_busy = 1'b0;
    for (int i = 0; i < LINE; i++) begin
      line_busy = line_busy | line[i].valid;
    end
  end

  // decision stage
  logic row_end;
  logic slot_stall;
  logic lane_conflict;

  always_comb begin
    case (slot)
      R_CARRY:      slot_stall = !result_ready(carry_user, 1'b0);
      R_WRITE:      slot_stall = !result_ready(older, 1'b0);
      R_LOWER_LAST: slot_stall = !result_ready(previous, 1'b1);
      default:      slot_stall = 1'b0;
    endcase
  end

  // The scaling op of the last row of a block row can meet the first row of the next on the
  // same lanes, and then goes first.
  assign lane_conflict = scale_issue && (slot != R_WRITE) && (slot != R_CARRY) && (user_lane == scale_lane);

  logic [2:0] row_lane_next;
  logic [2:0] row_entry_next;
  logic row_last;

  always_comb begin
    issue = '0;
    corr_next = '0;
    fact_next = '0;
    mf_next = '0;
    cov_next = '0;
    res_next = '0;
    fact_word = '0;
    res_word_name = '0;
    readout_next = '0;
    request_now = 1'b0;
    advance = 1'b0;
    row_end = 1'b0;

    case (state)
      S_PRELOAD: begin
        advance = 1'b1;
        issue.valid = 1'b1;
        issue.lane = row_lane;
        issue.entry = row_entry;
        issue.load = 1'b1;
        issue.diag = (row == column);
        issue.shift = scale_g + 5'd6;
        issue.source_a = SRC_CORR;
        corr_next.en = 1'b1;
        corr_next.addr = corr_address;
      end

      // Two rows a cycle, the second read from the copy in u_res, once the last column's
      // words have been written.
      S_SWEEP: begin
        advance = !line_busy;
        issue.valid = advance;
        issue.lane = row_lane;
        issue.entry = row_entry;
        issue.diag = (row == column);
        issue.negate = 1'b1;
        issue.source_a = SRC_FACT;
        issue.source_b = (row == column) ? SRC_FACT : SRC_COLUMN;
        issue.second = advance && !row_last;
        issue.second_lane = row_lane_next;
        issue.second_entry = row_entry_next;
        fact_next.en = advance;
        fact_word = sweep_word;
        res_next.en = issue.second;
        res_word_name = second_word;
      end

      S_PIVOT: begin
        if (since_diag >= 4'd11) begin
          advance = 1'b1;
          request_now = 1'b1;
        end
      end

      S_SCALE: begin
        advance = 1'b1;
        issue.valid = 1'b1;
        issue.lane = row_lane;
        issue.entry = row_entry;
        issue.scale = 1'b1;
        readout_next.valid = 1'b1;
        readout_next.lane = row_lane;
        readout_next.entry = row_entry;
        readout_next.write = 1'b1;
        readout_next.word = column_word_name;
      end

      S_DRAIN: begin
        advance = !line_busy && !recip_pending;
      end


      S_ROW: begin
        advance = !slot_stall && !lane_conflict;
        issue.lane = user_lane;
        issue.dual = 1'b1;
        issue.entry = user_entry;
        issue.source_a = SRC_FACT;
        issue.source_b = SRC_HALF;
        issue.conj_a = backward;
        issue.negate = 1'b1;
        issue.result_lane = pair_lane(previous);
        fact_word.block = (symbol == 5'd0) ? BLOCK_L0 : BLOCK_L1;
        fact_word.row = backward ? term : user;
        fact_word.column = backward ? user : term;
        case (slot)
          R_PRELOAD: begin
            issue.valid = 1'b1;
            issue.load = 1'b1;
            issue.shift = backward ? 5'd6 : scale_g + 5'd5;
            issue.source_a = SRC_HALF;
            mf_next.en = 1'b1;
            mf_next.addr = {symbol, user};
            row_end = !has_block && !has_previous;
          end
          R_BLOCK: begin
            issue.valid = 1'b1;
            fact_next.en = 1'b1;
            fact_word = backward ? '{BLOCK_B1, term, user} : '{BLOCK_B1, user, term};
            mf_next.en = 1'b1;
            mf_next.addr = {block_symbol, term};
            row_end = (term == block_last) && !has_previous;
          end
          R_LOWER, R_LOWER_OLD: begin
            issue.valid = 1'b1;
            fact_next.en = 1'b1;
            mf_next.en = 1'b1;
            mf_next.addr = {symbol, term};
          end
          R_LOWER_LAST: begin
            issue.valid = 1'b1;
            issue.source_b = SRC_RESULT;
            fact_next.en = 1'b1;
            row_end = 1'b1;
          end
          R_CARRY: begin
            mf_next.en = 1'b1;
            mf_next.we = 1'b1;
            mf_next.addr = {block_symbol, carry_user};
            mf_next.wdata = lane_result(res_word, int'(pair_lane(carry_user)));
            corr_next.wdata = lane_result(res_word, int'(pair_lane(carry_user)) + 1);
          end
          default: begin
            mf_next.en = 1'b1;
            mf_next.we = 1'b1;
            mf_next.addr = {symbol, older};
            mf_next.wdata = lane_result(res_word, int'(pair_lane(older)));
            corr_next.wdata = lane_result(res_word, int'(pair_lane(older)) + 1);
          end
        endcase
        corr_next.en = mf_next.en;
        corr_next.we = mf_next.we;
        corr_next.addr = mf_next.addr;
        // A stalled slot keeps its address and data but does not access the memories.
        if (!advance) begin
          issue.valid = 1'b0;
          fact_next.en = 1'b0;
          mf_next.en = 1'b0;
          mf_next.we = 1'b0;
          corr_next.en = 1'b0;
          corr_next.we = 1'b0;
          row_end = 1'b0;
        end
      end

      // The last block row of a direction writes its last two results here.
      S_FINAL_WRITE: begin
        advance = result_ready(carry_user, 1'b0);
        mf_next.en = advance;
        mf_next.we = advance;
        mf_next.addr = {symbol, carry_user};
        mf_next.wdata = lane_result(res_word, int'(pair_lane(carry_user)));
        corr_next = mf_next;
        corr_next.wdata = lane_result(res_word, int'(pair_lane(carry_user)) + 1);
      end

      default: begin
      end
    endcase

    // The substitution's result read is started by the scaling op and feeds the write slot.
    if (scale_issue) begin
      cov_next.en = 1'b1;
      cov_next.addr = {1'b0, 3'b110, !scale_first_row, scale_user};
      readout_next.valid = 1'b1;
      readout_next.lane = scale_lane;
      readout_next.dual = 1'b1;
      readout_next.entry = scale_entry;
      readout_next.write = 1'b0;
    end
  end

  // state machine

  always_comb begin
    if (32'(row_lane) == LANES - 1) begin
      row_lane_next = '0;
      row_entry_next = row_entry + 3'd1;
    end else begin
      row_lane_next = row_lane + 3'd1;
      row_entry_next = row_entry;
    end
  end

  logic [2:0] column_lane_next;
  logic [2:0] column_entry_next;

  always_comb begin
    if (32'(column_lane) == LANES - 1) begin
      column_lane_next = '0;
      column_entry_next = column_entry + 3'd1;
    end else begin
      column_lane_next = column_lane + 3'd1;
      column_entry_next = column_entry;
    end
  end

  logic [2:0] row_lane_skip;
  logic [2:0] row_entry_skip;

  always_comb begin
    if (32'(row_lane_next) == LANES - 1) begin
      row_lane_skip = '0;
      row_entry_skip = row_entry_next + 3'd1;
    end else begin
      row_lane_skip = row_lane_next + 3'd1;
      row_entry_skip = row_entry_next;
    end
  end

  logic sweep_row_last;

  assign row_last = (6'(row) == size - 6'd1);
  assign sweep_row_last = (6'(row) + 6'd2 >= size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      factor_mode <= 1'b0;
      users <= '0;
      user_last <= '0;
      size <= '0;
      scale_g <= '0;
      column <= '0;
      column_lane <= '0;
      column_entry <= '0;
      row <= '0;
      row_lane <= '0;
      row_entry <= '0;
      sweep <= '0;
      backward <= 1'b0;
      symbol <= '0;
      user <= '0;
      term <= '0;
      slot <= R_PRELOAD;
      carry_older <= 1'b0;
      carry_latest <= 1'b0;
      bfact_done <= 1'b0;
      subst_done <= 1'b0;
    end else begin
      bfact_done <= 1'b0;
      subst_done <= 1'b0;
      case (state)
        S_IDLE: begin
          users <= cfg_users;
          user_last <= 4'(cfg_users - 5'd1);
          size <= {cfg_users, 1'b0};
          scale_g <= pivot_scale;
          column <= '0;
          column_lane <= '0;
          column_entry <= '0;
          row <= '0;
          row_lane <= '0;
          row_entry <= '0;
          backward <= 1'b0;
          symbol <= '0;
          user <= '0;
          slot <= R_PRELOAD;
          carry_older <= 1'b0;
          carry_latest <= 1'b0;
          if (bfact_go) begin
            state <= S_PRELOAD;
            factor_mode <= 1'b1;
          end else if (subst_go) begin
            state <= S_ROW;
            factor_mode <= 1'b0;
          end
        end

        // factor: one column at a time
        S_PRELOAD: begin
          row <= row_last ? column : row + 5'd1;
          row_lane <= row_last ? column_lane : row_lane_next;
          row_entry <= row_last ? column_entry : row_entry_next;
          sweep <= '0;
          if (row_last) begin
            state <= (column == 5'd0) ? S_PIVOT : S_SWEEP;
          end
        end

        S_SWEEP: begin
          if (advance) begin
            row <= sweep_row_last ? column : row + 5'd2;
            row_lane <= sweep_row_last ? column_lane : row_lane_skip;
            row_entry <= sweep_row_last ? column_entry : row_entry_skip;
            if (sweep_row_last) begin
              sweep <= sweep + 5'd1;
              if (sweep + 5'd1 == column) begin
                state <= S_PIVOT;
              end
            end
          end
        end

        S_PIVOT: begin
          if (advance) begin
            row <= column + 5'd1;
            row_lane <= column_lane_next;
            row_entry <= column_entry_next;
            state <= (6'(column) == size - 6'd1) ? S_DRAIN : S_SCALE;
          end
        end

        // The next column's preloads follow the scaling ops at once. Each lands after its row's
        // readout, which the line issues ten cycles after the row's scaling op.
        S_SCALE: begin
          row <= row + 5'd1;
          row_lane <= row_lane_next;
          row_entry <= row_entry_next;
          if (row_last) begin
            state <= S_PRELOAD;
            column <= column + 5'd1;
            column_lane <= column_lane_next;
            column_entry <= column_entry_next;
            row <= column + 5'd1;
            row_lane <= column_lane_next;
            row_entry <= column_entry_next;
          end
        end

        S_DRAIN: begin
          if (advance) begin
            state <= S_IDLE;
            bfact_done <= 1'b1;
          end
        end

        // substitution: one row of one block row at a time
        S_ROW: begin
          if (advance) begin
            case (slot)
              R_PRELOAD: begin
                if (has_block) begin
                  term <= block_first;
                  slot <= ((carry_older || carry_latest) && block_first == carry_user) ? R_CARRY : R_BLOCK;
                end else begin
                  term <= lower_first;
                  slot <= after_block;
                end
              end
              R_BLOCK: begin
                term <= block_next;
                if (term == block_last) begin
                  term <= lower_first;
                  slot <= after_block;
                end else if ((carry_older || carry_latest) && block_next == carry_user) begin
                  slot <= R_CARRY;
                end
              end
              R_CARRY: begin
                slot <= R_BLOCK;
                if (carry_older) begin
                  carry_older <= 1'b0;
                end else begin
                  carry_latest <= 1'b0;
                end
              end
              R_LOWER: begin
                term <= backward ? term - 4'd1 : term + 4'd1;
                if (term == lower_last) begin
                  slot <= R_WRITE;
                end
              end
              R_WRITE: begin
                term <= older;
                slot <= R_LOWER_OLD;
              end
              R_LOWER_OLD: begin
                term <= previous;
                slot <= R_LOWER_LAST;
              end
              default: begin
                slot <= R_PRELOAD;
              end
            endcase
            if (row_end) begin
              slot <= R_PRELOAD;
              if (user != (backward ? 4'd0 : user_last)) begin
                user <= backward ? user - 4'd1 : user + 4'd1;
              end else begin
                carry_older <= (user_last != 4'd0);
                carry_latest <= 1'b1;
                if (symbol == (backward ? 5'd0 : 5'd21) || user_last == 4'd0) begin
                  state <= S_FINAL_WRITE;
                end else begin
                  symbol <= backward ? symbol - 5'd1 : symbol + 5'd1;
                  user <= backward ? user_last : 4'd0;
                end
              end
            end
          end
        end

        // With a single user the only entry is preloaded again at once, so its result is
        // written here first.
        S_FINAL_WRITE: begin
          if (advance) begin
            if (carry_older) begin
              carry_older <= 1'b0;
            end else begin
              carry_latest <= 1'b0;
              state <= S_ROW;
              slot <= R_PRELOAD;
              if (backward) begin
                if (symbol == 5'd0) begin
                  state <= S_FINISH;
                end else begin
                  symbol <= symbol - 5'd1;
                end
              end else if (symbol == 5'd21) begin
                backward <= 1'b1;
              end else begin
                symbol <= symbol + 5'd1;
              end
            end
          end
        end

        S_FINISH: begin
          state <= S_IDLE;
          subst_done <= 1'b1;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // pivot timing: the request reads the diagonal register, which holds the last diagonal op
  // twelve cycles after its decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_diag <= '0;
    end else if (issue.valid && issue.diag) begin
      since_diag <= '0;
    end else if (since_diag != 4'd15) begin
      since_diag <= since_diag + 4'd1;
    end
  end

  // scaling and result bookkeeping of the substitution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
      scale_user <= '0;
      scale_first_row <= 1'b0;
      scale_wait <= '0;
      result_valid <= 1'b0;
      result_user <= '0;
      result_wait <= '0;
      prior_valid <= 1'b0;
      prior_user <= '0;
      prior_wait <= '0;
    end else begin
      if (scale_wait != 4'd0) begin
        scale_wait <= scale_wait - 4'd1;
      end
      if (result_wait != 4'd0) begin
        result_wait <= result_wait - 4'd1;
      end
      if (prior_wait != 4'd0) begin
        prior_wait <= prior_wait - 4'd1;
      end
      if (state == S_IDLE) begin
        result_valid <= 1'b0;
        prior_valid <= 1'b0;
      end
      if (scale_issue) begin
        scale_pending <= 1'b0;
        prior_valid <= result_valid;
        prior_user <= result_user;
        prior_wait <= (result_wait != 4'd0) ? result_wait - 4'd1 : 4'd0;
        result_valid <= 1'b1;
        result_user <= scale_user;
        result_wait <= 4'd15;
      end
      if (state == S_ROW && advance && row_end) begin
        scale_pending <= 1'b1;
        scale_user <= user;
        scale_first_row <= (symbol == 5'd0);
        scale_wait <= 4'd5;
      end
    end
  end

  // memory requests, presented two cycles after the decision
  ram_req_t corr_stage;
  ram_req_t fact_stage;
  ram_req_t mf_stage;
  ram_req_t cov_stage;
  ram_req_t res_stage;
  word_t    fact_stage_word;
  word_t    res_stage_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_stage <= '0;
      fact_stage <= '0;
      mf_stage <= '0;
      cov_stage <= '0;
      res_stage <= '0;
    end else begin
      corr_stage <= corr_next;
      fact_stage <= fact_next;
      mf_stage <= mf_next;
      cov_stage <= cov_next;
      res_stage <= res_next;
    end
  end

  always_ff @(posedge clk) begin
    fact_stage_word <= fact_word;
    res_stage_word <= res_word_name;
  end

  readout_t write_tap;

  assign write_tap = line[LINE_WRITE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_req <= '0;
      fact_req <= '0;
      mf_req <= '0;
      cov_req <= '0;
      res_req <= '0;
    end else begin
      corr_req <= corr_stage;
      fact_req <= fact_stage;
      fact_req.addr <= word_address(fact_stage_word);
      mf_req <= mf_stage;
      cov_req <= cov_stage;
      res_req <= res_stage;
      res_req.addr <= word_address(res_stage_word);
      if (write_tap.valid && write_tap.write) begin
        fact_req.en <= 1'b1;
        fact_req.we <= 1'b1;
        fact_req.addr <= word_address(write_tap.word);
        fact_req.wdata <= lane_result(res_word, int'(write_tap.lane));
        res_req.en <= 1'b1;
        res_req.we <= 1'b1;
        res_req.addr <= word_address(write_tap.word);
        res_req.wdata <= lane_result(res_word, int'(write_tap.lane));
      end
      if (recip_pending && recip_valid) begin
        cov_req.en <= 1'b1;
        cov_req.we <= 1'b1;
        cov_req.addr <= {1'b0, 3'b110, !(recip_column < users), 4'(recip_column < users ? recip_column : recip_column - users)};
        cov_req.wdata <= {4'd0, recip_r, 13'd0, recip_t};
      end
    end
  end

  // reciprocal square root request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_req <= 1'b0;
      rsqrt_lane <= '0;
      recip_pending <= 1'b0;
      recip_column <= '0;
    end else begin
      rsqrt_req <= request_now;
      rsqrt_lane <= request_now ? column_lane : 3'd0;
      if (request_now) begin
        recip_pending <= 1'b1;
        recip_column <= column;
      end else if (recip_valid) begin
        recip_pending <= 1'b0;
      end
    end
  end

  // readout line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= readout_next;
      for (int i = 1; i < LINE; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  readout_t read_tap;

  assign read_tap = line[LINE_READ];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        rd_valid[l] <= read_tap.valid && (l == int'(read_tap.lane) || (read_tap.dual && l == int'(read_tap.lane) + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rd_entry[3*l +: 3] <= '0;
      rd_shift[6*l +: 6] <= '0;
      if (read_tap.valid && (l == int'(read_tap.lane) || (read_tap.dual && l == int'(read_tap.lane) + 1))) begin
        rd_entry[3*l +: 3] <= read_tap.entry;
        rd_shift[6*l +: 6] <= SHIFT_SCALED;
      end
    end
  end

  // decision pipeline to the presentation stage, with the scaling op of a substitution row
  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [2:0] entry;
  } scale_t;

  scale_t scale_next;
  issue_t issue_line [5];
  scale_t scale_line [5];

  assign scale_next = '{valid: scale_issue, lane: scale_lane, entry: scale_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        issue_line[i] <= '0;
        scale_line[i] <= '0;
      end
    end else begin
      issue_line[0] <= issue;
      scale_line[0] <= scale_next;
      for (int i = 1; i < 5; i++) begin
        issue_line[i] <= issue_line[i-1];
        scale_line[i] <= scale_line[i-1];
      end
    end
  end

  // presentation stage
  issue_t      present;
  scale_t      present_scale;
  logic [31:0] column_word;

  assign present = issue_line[4];
  assign present_scale = scale_line[4];

  // The diagonal op of each sweep brings the column's word, which the rest of the sweep reuses.
  always_ff @(posedge clk) begin
    if (present.valid && present.source_b == SRC_FACT) begin
      column_word <= fact_rdata;
    end
  end

  function automatic logic [31:0] source_word(input source_t source, input logic half,
                                              input logic [31:0] column_value);
    case (source)
      SRC_CORR: source_word = corr_rdata;
      SRC_FACT: source_word = fact_rdata;
      SRC_RES:  source_word = res_rdata;
      SRC_HALF: source_word = half ? corr_rdata : mf_rdata;
      default:  source_word = column_value;
    endcase
  endfunction

  // Which slot owns each lane, decoded a cycle ahead from the stage before presentation
  typedef struct packed {
    logic main;
    logic half;
    logic second;
    logic scale;
  } role_t;

  role_t [LANES-1:0] role_next;
  role_t [LANES-1:0] role;
  issue_t            ahead;
  scale_t            ahead_scale;

  assign ahead = issue_line[3];
  assign ahead_scale = scale_line[3];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      role_next[l].main = ahead.valid && (l == int'(ahead.lane) || (ahead.dual && l == int'(ahead.lane) + 1));
      role_next[l].half = (l != int'(ahead.lane));
      role_next[l].second = ahead.valid && ahead.second && (l == int'(ahead.second_lane));
      role_next[l].scale = ahead_scale.valid && (l == int'(ahead_scale.lane) || l == int'(ahead_scale.lane) + 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role <= '0;
    end else begin
      role <= role_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        op_valid[l] <= role[l].main | role[l].second | role[l].scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      op_clear[l] <= 1'b0;
      op_negate[l] <= 1'b0;
      op_load[l] <= 1'b0;
      op_diag[l] <= 1'b0;
      op_scale[l] <= 1'b0;
      op_recip[l] <= 1'b0;
      op_conj_a[l] <= 1'b0;
      op_conj_b[l] <= 1'b0;
      op_entry[3*l +: 3] <= '0;
      op_shift[5*l +: 5] <= '0;
      op_a[32*l +: 32] <= '0;
      op_b[32*l +: 32] <= '0;
      if (role[l].main || role[l].second) begin
        op_clear[l] <= present.scale;
        op_negate[l] <= present.negate;
        op_load[l] <= present.load;
        op_diag[l] <= present.diag && !role[l].second;
        op_scale[l] <= present.scale;
        op_recip[l] <= present.scale;
        op_conj_a[l] <= present.conj_a;
        op_conj_b[l] <= factor_mode;
        op_entry[3*l +: 3] <= role[l].second ? present.second_entry : present.entry;
        op_shift[5*l +: 5] <= present.shift;
        op_a[32*l +: 32] <= role[l].second ? res_rdata : source_word(present.source_a, role[l].half, column_word);
        op_b[32*l +: 32] <= source_word(present.source_b, role[l].half, column_word);
        if (present.source_b == SRC_RESULT) begin
          op_b[32*l +: 32] <= lane_result(res_word, int'(present.result_lane) + (role[l].half ? 1 : 0));
        end
      end
      if (role[l].scale) begin
        op_clear[l] <= 1'b1;
        op_scale[l] <= 1'b1;
        op_entry[3*l +: 3] <= present_scale.entry;
        op_shift[5*l +: 5] <= {2'b00, cov_rdata[2:0]};
        op_b[32*l +: 32] <= {cov_rdata[27:16], 4'd0, 16'd0};
      end
    end
  end

endmodule
