// Whitening unit: applies the inverse covariance factor to every channel tap vector and data chip.
// The 36 coefficients are read from u_cov at the start of the channel phase and kept as operands.
// An eight-antenna vector takes eight issue cycles on the lanes (the long rows 7 down to 8 - LANES
// alone on lanes 0 upward, the short rows after them on lanes 1 upward), and its eight results are
// written one a cycle. Taps go to the channel banks, and chips, taken on a ring fill request, go to
// the data ring in u_res, with zero chips past the end of a half.
module jd_whiten_unit #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                chan_go,
  output logic                chan_done,
  input  logic [4:0]          cfg_users,
  input  logic [3:0]          exponent,

  input  logic                fill_req,
  input  logic                fill_first,
  output logic                fill_done,

  input  logic                est_valid,
  input  logic [63:0]         est_data,
  output logic                est_take,
  input  logic                smp_valid,
  input  logic [191:0]        smp_data,
  output logic                smp_take,

  output logic                cov_en,
  output logic [8:0]          cov_addr,
  input  logic [31:0]         cov_rdata,

  output logic [3:0]          bank_en,
  output logic [3:0]          bank_we,
  output logic [35:0]         bank_addr,
  output logic [127:0]        bank_wdata,

  output logic                res_en,
  output logic                res_we,
  output logic [8:0]          res_addr,
  output logic [31:0]         res_wdata,

  output logic [LANES-1:0]    op_valid,
  output logic [LANES-1:0]    op_clear,
  output logic [3*LANES-1:0]  op_entry,
  output logic [32*LANES-1:0] op_a,
  output logic [32*LANES-1:0] op_b,
  output logic [LANES-1:0]    rd_valid,
  output logic [3*LANES-1:0]  rd_entry,
  output logic [6*LANES-1:0]  rd_shift,
  input  logic [32*LANES-1:0] lane_word
);

  // rows below this one share a lane with a long row
  localparam int SHORT_ROWS = 8 - LANES;

  // waits in cycles between decisions, from the lane and memory latencies
  localparam int READ_OFFSET = 14;
  localparam int WORD_DELAY = 5;
  localparam int RAM_DELAY = 4;

  typedef enum logic [2:0] {
    IDLE,
    COEFFICIENTS,
    TAPS,
    FILL,
    DRAINING
  } state_t;

  state_t state;

  // coefficients
  logic [23:0] coefficient [36];
  logic [5:0]  coefficient_count;
  logic [RAM_DELAY:1] coefficient_pipe;
  logic [5:0]  coefficient_index [RAM_DELAY:1];

  // input vector
  logic [23:0] input_vector [8];
  logic [3:0]  input_count;
  logic [10:0] beats_left;
  logic [3:0]  tap;
  logic [3:0]  user;
  logic [8:0]  chip;
  logic [5:0]  chips_left;
  logic        taps_mode;

  // issue engine
  logic [23:0] work [8];
  logic        issuing;
  logic [2:0]  issue_cycle;
  logic        parity;
  logic        start;

  assign start = (state == TAPS || state == FILL) && input_count == 4'd8 && (!issuing || issue_cycle == 3'd7);

  // stream intake
  // A beat may enter in the cycle the full vector leaves for the issue engine.
  assign est_take = (state == TAPS) && est_valid && (beats_left != '0) && (input_count < 4'd8 || start);
  assign smp_take = (state == FILL) && smp_valid && (chips_left != '0) && (chip < 9'd352)
                  && (input_count == 4'd0 || start);

  // a chip past the end of a half enters as zeros without a beat
  logic zero_chip;

  assign zero_chip = (state == FILL) && (chips_left != '0) && (chip >= 9'd352) && (input_count == 4'd0 || start);

  // destinations of the vectors in flight
  logic [1:0] dest_bank [4];
  logic [8:0] dest_base [4];
  logic       dest_taps [4];
  logic [1:0] dest_write;
  logic [1:0] dest_read;
  logic [2:0] inflight;

  // result reads, READ_OFFSET after a vector starts
  logic [READ_OFFSET:1] start_pipe;
  logic [READ_OFFSET:1] parity_pipe;
  logic                 reading;
  logic [2:0]           read_row;
  logic                 read_parity;
  logic [WORD_DELAY:1]  word_pipe;
  logic [2:0]           word_row [WORD_DELAY:1];
  logic [31:0]          result_word;
  logic [2:0]           result_row;
  logic                 result_last;

  assign result_row = word_row[WORD_DELAY];
  // a lane past the last one reads zero
  always_comb begin
    result_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (row_lane(result_row) == 3'(l)) begin
        result_word = lane_word[32*l +: 32];
      end
    end
  end
  assign result_last = word_pipe[WORD_DELAY] && result_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      chan_done <= 1'b0;
      fill_done <= 1'b0;
      coefficient_count <= '0;
      coefficient_pipe <= '0;
      input_count <= '0;
      beats_left <= '0;
      tap <= '0;
      user <= '0;
      chip <= '0;
      chips_left <= '0;
      taps_mode <= 1'b0;
      issuing <= 1'b0;
      issue_cycle <= '0;
      parity <= 1'b0;
      dest_write <= '0;
      dest_read <= '0;
      inflight <= '0;
      start_pipe <= '0;
      reading <= 1'b0;
      read_row <= '0;
      word_pipe <= '0;
    end else begin
      chan_done <= 1'b0;
      fill_done <= 1'b0;
      coefficient_pipe <= {coefficient_pipe[RAM_DELAY-1:1], state == COEFFICIENTS};
      start_pipe <= {start_pipe[READ_OFFSET-1:1], start};
      word_pipe <= {word_pipe[WORD_DELAY-1:1], reading};

      // input vector
      if (start) begin
        input_count <= '0;
      end
      if (est_take) begin
        input_count <= (start ? 4'd0 : input_count) + 4'd2;
        beats_left <= beats_left - 11'd1;
      end
      if (smp_take || zero_chip) begin
        input_count <= 4'd8;
        chips_left <= chips_left - 6'd1;
        chip <= chip + 9'd1;
      end

      // issue engine
      if (start) begin
        issuing <= 1'b1;
        issue_cycle <= '0;
        parity <= ~parity;
        dest_write <= dest_write + 2'd1;
        if (taps_mode) begin
          tap <= tap + 4'd1;
          if (tap == 4'd15) begin
            user <= user + 4'd1;
          end
        end
      end else if (issuing) begin
        issue_cycle <= issue_cycle + 3'd1;
        if (issue_cycle == 3'd7) begin
          issuing <= 1'b0;
        end
      end

      // reads and writes of the results
      if (start_pipe[READ_OFFSET]) begin
        reading <= 1'b1;
        read_row <= '0;
        read_parity <= parity_pipe[READ_OFFSET];
      end else if (reading) begin
        read_row <= read_row + 3'd1;
        if (read_row == 3'd7) begin
          reading <= 1'b0;
        end
      end
      if (result_last) begin
        dest_read <= dest_read + 2'd1;
      end
      inflight <= inflight + {2'b0, start} - {2'b0, result_last};

      case (state)
        IDLE: begin
          if (chan_go) begin
            state <= COEFFICIENTS;
            coefficient_count <= '0;
            taps_mode <= 1'b1;
            user <= '0;
            tap <= '0;
            input_count <= '0;
            beats_left <= {cfg_users, 6'b0};
          end else if (fill_req) begin
            state <= FILL;
            taps_mode <= 1'b0;
            chips_left <= fill_first ? 6'd47 : 6'd32;
            if (fill_first) begin
              chip <= '0;
            end
          end
        end

        COEFFICIENTS: begin
          coefficient_count <= coefficient_count + 6'd1;
          if (coefficient_count == 6'd35) begin
            state <= TAPS;
          end
        end

        TAPS: begin
          if (beats_left == '0 && input_count == 4'd0 && !issuing) begin
            state <= DRAINING;
          end
        end

        FILL: begin
          if (chips_left == '0 && input_count == 4'd0 && !issuing) begin
            state <= DRAINING;
          end
        end

        DRAINING: begin
          if (inflight == '0) begin
            state <= IDLE;
            if (taps_mode) begin
              chan_done <= 1'b1;
            end else begin
              fill_done <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    coefficient_index[1] <= coefficient_count;
    for (int s = 2; s <= RAM_DELAY; s++) begin
      coefficient_index[s] <= coefficient_index[s-1];
    end
    if (coefficient_pipe[RAM_DELAY]) begin
      coefficient[coefficient_index[RAM_DELAY]] <= word_operand(cov_rdata);
    end
    // a starting vector takes the flipped parity
    parity_pipe <= {parity_pipe[READ_OFFSET-1:1], ~parity};
    word_row[1] <= read_row;
    for (int s = 2; s <= WORD_DELAY; s++) begin
      word_row[s] <= word_row[s-1];
    end
    if (est_take) begin
      input_vector[input_count[2:0] & {3{~start}}] <= word_operand(est_data[31:0]);
      input_vector[(input_count[2:0] & {3{~start}}) + 3'd1] <= word_operand(est_data[63:32]);
    end
    if (smp_take || zero_chip) begin
      for (int a = 0; a < 8; a++) begin
        input_vector[a] <= zero_chip ? 24'd0 : smp_data[24*a +: 24];
      end
    end
    if (start) begin
      for (int a = 0; a < 8; a++) begin
        work[a] <= input_vector[a];
      end
      dest_taps[dest_write] <= taps_mode;
      if (taps_mode) begin
        dest_bank[dest_write] <= user[1:0];
        dest_base[dest_write] <= {user[3:2], 3'b0, tap};
      end else begin
        dest_bank[dest_write] <= '0;
        dest_base[dest_write] <= {chip[5:0] - 6'd1, 3'b0};
      end
    end
  end

  // request bundles
  logic [5:0] word_shift;

  assign word_shift = {exponent[3], exponent[3], exponent} + 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_en <= 1'b0;
      bank_en <= '0;
      bank_we <= '0;
      res_en <= 1'b0;
      res_we <= 1'b0;
      op_valid <= '0;
      rd_valid <= '0;
    end else begin
      cov_en <= (state == COEFFICIENTS);
      for (int b = 0; b < 4; b++) begin
        bank_en[b] <= word_pipe[WORD_DELAY] && dest_taps[dest_read] && dest_bank[dest_read] == 2'(b);
        bank_we[b] <= word_pipe[WORD_DELAY] && dest_taps[dest_read] && dest_bank[dest_read] == 2'(b);
      end
      res_en <= word_pipe[WORD_DELAY] && !dest_taps[dest_read];
      res_we <= word_pipe[WORD_DELAY] && !dest_taps[dest_read];
      for (int l = 0; l < LANES; l++) begin
        op_valid[l] <= issuing && issue_row_valid(l, issue_cycle);
        rd_valid[l] <= reading && row_lane(read_row) == 3'(l);
      end
    end
  end

  // Fields of an idle lane or memory are zero, because the bundles are ORed at the top. The four
  // banks share one address and data register, as we own all of them while we write any, and
  // operands and entries keep only their variable bits in registers.
  logic [8:0]  bank_address_q;
  logic [31:0] bank_word_q;
  logic [23:0] operand_a_q [LANES];
  logic [23:0] operand_b_q [LANES];
  logic [1:0]  op_entry_q [LANES];
  logic [1:0]  rd_entry_q [LANES];

  always_ff @(posedge clk) begin
    logic [8:0] address;
    logic       tap_write;
    logic       chip_write;
    tap_write = word_pipe[WORD_DELAY] && dest_taps[dest_read];
    chip_write = word_pipe[WORD_DELAY] && !dest_taps[dest_read];
    cov_addr <= (state == COEFFICIENTS) ? 9'(128 + int'(coefficient_count)) : 9'd0;
    if (dest_taps[dest_read]) begin
      address = dest_base[dest_read] + {2'b0, result_row, 4'b0};
    end else begin
      address = dest_base[dest_read] + {6'b0, result_row};
    end
    bank_address_q <= tap_write ? address : 9'd0;
    bank_word_q <= tap_write ? result_word : 32'd0;
    res_addr <= chip_write ? address : 9'd0;
    res_wdata <= chip_write ? result_word : 32'd0;
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] row;
      logic [2:0] column;
      logic       short_row;
      logic       active;
      logic       read_lane;
      active = issuing && issue_row_valid(l, issue_cycle);
      short_row = int'(issue_cycle) > 7 - l;
      row = short_row ? 3'(l - 1) : 3'(7 - l);
      column = short_row ? 3'(int'(issue_cycle) - 8 + l) : issue_cycle;
      read_lane = reading && row_lane(read_row) == 3'(l);
      op_clear[l] <= active && column == 3'd0;
      op_entry_q[l] <= active ? {parity, short_row} : 2'd0;
      operand_a_q[l] <= active ? coefficient_at(packed_index(row, column)) : 24'd0;
      operand_b_q[l] <= active ? work[column] : 24'd0;
      rd_entry_q[l] <= read_lane ? {read_parity, row_short(read_row)} : 2'd0;
      rd_shift[6*l +: 6] <= read_lane ? word_shift : 6'd0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_addr[9*b +: 9] = bank_address_q;
    assign bank_wdata[32*b +: 32] = bank_word_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign op_entry[3*l +: 3] = {1'b0, op_entry_q[l]};
    assign op_a[32*l +: 32] = operand_word(operand_a_q[l]);
    assign op_b[32*l +: 32] = operand_word(operand_b_q[l]);
    assign rd_entry[3*l +: 3] = {1'b0, rd_entry_q[l]};
  end

  // lane l issues its long row 7 - l first, then its short row l - 1 if it has one
  function automatic logic issue_row_valid(input int l, input logic [2:0] cycle);
    if (int'(cycle) <= 7 - l) begin
      issue_row_valid = 1'b1;
    end else begin
      issue_row_valid = (l >= 1) && (l - 1 < SHORT_ROWS);
    end
  endfunction

  function automatic logic row_short(input logic [2:0] row);
    row_short = int'(row) < SHORT_ROWS;
  endfunction

  function automatic logic [2:0] row_lane(input logic [2:0] row);
    row_lane = row_short(row) ? row + 3'd1 : 3'd7 - row;
  endfunction

  // an index past the last coefficient reads zero
  function automatic logic [23:0] coefficient_at(input int index);
    coefficient_at = '0;
    for (int e = 0; e < 36; e++) begin
      if (index == e) begin
        coefficient_at = coefficient[e];
      end
    end
  endfunction

  function automatic int packed_index(input logic [2:0] i, input logic [2:0] j);
    packed_index = int'(i) * (int'(i) + 1) / 2 + int'(j);
  endfunction

  // Q1 on both parts of a word
  function automatic logic [23:0] word_operand(input logic [31:0] word);
    logic signed [16:0] rounded_re;
    logic signed [16:0] rounded_im;
    rounded_re = $signed({word[31], word[31:16]}) + 17'sd8;
    rounded_im = $signed({word[15], word[15:0]}) + 17'sd8;
    word_operand[23:12] = (rounded_re > 17'sd32767) ? 12'h7FF : rounded_re[15:4];
    word_operand[11:0] = (rounded_im > 17'sd32767) ? 12'h7FF : rounded_im[15:4];
  endfunction

  // An operand presented as the word 16 x operand, which Q1 in the lane returns exactly.
  function automatic logic [31:0] operand_word(input logic [23:0] operand);
    operand_word = {operand[23:12], 4'b0, operand[11:0], 4'b0};
  endfunction

endmodule
