// Covariance unit: residual load, covariance, its Cholesky factor and the inverse factor.
// While the residuals go to u_res, the lanes accumulate the 36 covariance entries, entry (i, j) at
// packed index i (i + 1) / 2 + j, on lane index mod LANES and entry index div LANES. The covariance
// phase reads the diagonals for the exponent, writes R and preloads it into the same entries, then
// factors it column by column with the reciprocal unit and forms the inverse factor row by row from
// u_cov. Every op, read and memory request leaves a register, and the waits below count from those.
module jd_cov_unit #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                resload_go,
  output logic                resload_done,
  input  logic                cov_go,
  output logic                cov_done,

  input  logic                est_valid,
  input  logic [63:0]         est_data,
  output logic                est_take,

  output logic                res_en,
  output logic                res_we,
  output logic [8:0]          res_addr,
  output logic [31:0]         res_wdata,

  output logic                cov_en,
  output logic                cov_we,
  output logic [8:0]          cov_addr,
  output logic [31:0]         cov_wdata,
  input  logic [31:0]         cov_rdata,

  output logic [LANES-1:0]    op_valid,
  output logic [LANES-1:0]    op_clear,
  output logic [LANES-1:0]    op_negate,
  output logic [LANES-1:0]    op_load,
  output logic [LANES-1:0]    op_diag,
  output logic [LANES-1:0]    op_scale,
  output logic [LANES-1:0]    op_recip,
  output logic [LANES-1:0]    op_conj_b,
  output logic [3*LANES-1:0]  op_entry,
  output logic [5*LANES-1:0]  op_shift,
  output logic [32*LANES-1:0] op_a,
  output logic [32*LANES-1:0] op_b,
  output logic [LANES-1:0]    rd_valid,
  output logic [3*LANES-1:0]  rd_entry,
  output logic [6*LANES-1:0]  rd_shift,
  input  logic [64*LANES-1:0] lane_acc,
  input  logic [32*LANES-1:0] lane_word,

  output logic                rsqrt_valid,
  output logic [2:0]          rsqrt_lane,
  input  logic                recip_valid,
  input  logic [11:0]         recip_r,
  input  logic [2:0]          recip_t,

  output logic [3:0]          exponent
);

  localparam int CHIP_CYCLES = (36 + LANES - 1) / LANES;

  // waits in cycles between decisions, from the lane and memory latencies
  localparam int WAIT_MAC = 6;
  localparam int WAIT_DIAG = 7;
  localparam int WAIT_RECIP = 5;
  localparam int WORD_DELAY = 5;
  localparam int ACC_DELAY = 3;
  localparam int RAM_DELAY = 4;

  typedef enum logic [4:0] {
    IDLE,
    RESIDUAL,
    RESIDUAL_DRAIN,
    DIAG_READ,
    DIAG_WAIT,
    COV_READ,
    COV_WAIT,
    PIVOT_WAIT,
    RECIP_WAIT,
    SCALE,
    FACTOR_WAIT,
    UPDATE,
    RECIP_LAST,
    ROW_READ,
    PRODUCT,
    PRODUCT_WAIT,
    INVERSE_SCALE,
    INVERSE_SCALE_WAIT,
    INVERSE_READ,
    INVERSE_WAIT
  } state_t;

  state_t state;

  // counters
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] inner;
  logic [5:0] count;
  logic [3:0] timer;

  // working registers
  logic [23:0] chip_next [8];
  logic [23:0] chip_work [8];
  logic [31:0] column_word [8];
  logic [11:0] recip_r_file [8];
  logic [2:0]  recip_t_file [8];
  logic [31:0] largest;
  logic [31:0] diagonal;
  logic        diagonal_valid;

  // residual intake
  logic [63:0] beat;
  logic [1:0]  pending;
  logic [8:0]  word_count;
  logic [8:0]  beat_count;
  logic        chip_busy;
  logic [2:0]  chip_cycle;
  logic        chip_first;
  logic [31:0] word_now;
  logic        write_now;

  // The row and column of each lane's next covariance product are registered
  // with the chip cycle, so the operand select starts from a register.
  logic [2:0] chip_cycle_next;
  logic [2:0] chip_row [LANES];
  logic [2:0] chip_column [LANES];
  logic       chip_product [LANES];

  always_comb begin
    if (write_now && word_count[2:0] == 3'd7) begin
      chip_cycle_next = '0;
    end else if (chip_busy) begin
      chip_cycle_next = chip_cycle + 3'd1;
    end else begin
      chip_cycle_next = chip_cycle;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      chip_row[l] <= row_of(6'(int'(chip_cycle_next) * LANES + l));
      chip_column[l] <= column_of(6'(int'(chip_cycle_next) * LANES + l));
      chip_product[l] <= int'(chip_cycle_next) * LANES + l < 36;
    end
  end

  assign est_take = (state == RESIDUAL) & est_valid & (pending <= 2'd1) & (beat_count != 9'd256);
  assign write_now = (pending != 2'd0);
  assign word_now = (pending == 2'd2) ? beat[31:0] : beat[63:32];

  // single-op, read and memory decisions, registered into the bundles
  logic        single_valid;
  logic [5:0]  single_index;
  logic        single_clear;
  logic        single_negate;
  logic        single_load;
  logic        single_diag;
  logic        single_scale;
  logic        single_recip;
  logic        single_conj_b;
  logic [4:0]  single_shift;
  logic [31:0] single_a;
  logic [31:0] single_b;
  logic        read_valid;
  logic [5:0]  read_index;
  logic [5:0]  read_shift;
  logic [1:0]  read_kind;
  logic [8:0]  read_address;
  logic        ram_valid;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] ram_data;
  logic        ram_read_kind;
  logic [2:0]  ram_read_inner;
  logic [5:0]  ram_read_index;
  logic        ram_read_first;

  // read results
  localparam logic [1:0] KIND_DIAG = 2'd0;
  localparam logic [1:0] KIND_COV = 2'd1;
  localparam logic [1:0] KIND_FACTOR = 2'd2;
  localparam logic [1:0] KIND_INVERSE = 2'd3;

  logic [WORD_DELAY:1] read_pipe_valid;
  logic [5:0]          read_pipe_index [WORD_DELAY:1];
  logic [1:0]          read_pipe_kind [WORD_DELAY:1];
  logic [8:0]          read_pipe_address [WORD_DELAY:1];
  logic [31:0]         result_word;
  logic [31:0]         result_acc_re;
  logic [5:0]          result_index;
  logic [5:0]          result_acc_index;

  assign result_index = read_pipe_index[WORD_DELAY];
  assign result_acc_index = read_pipe_index[ACC_DELAY];
  // The lane of each result is decoded a cycle early into a one-hot select, so the
  // wide select across the lanes is a single AND-OR level.
  logic [LANES-1:0] word_select;
  logic [LANES-1:0] acc_select;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      word_select[l] <= lane_of(read_pipe_index[WORD_DELAY-1]) == 3'(l);
      acc_select[l] <= lane_of(read_pipe_index[ACC_DELAY-1]) == 3'(l);
    end
  end

  always_comb begin
    result_word = '0;
    result_acc_re = '0;
    for (int l = 0; l < LANES; l++) begin
      result_word = result_word | (lane_word[32*l +: 32] & {32{word_select[l]}});
      result_acc_re = result_acc_re | (lane_acc[64*l + 32 +: 32] & {32{acc_select[l]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_valid <= '0;
      diagonal_valid <= 1'b0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[WORD_DELAY-1:1], read_valid};
      diagonal_valid <= read_pipe_valid[ACC_DELAY] && read_pipe_kind[ACC_DELAY] == KIND_DIAG;
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_index[1] <= read_index;
    read_pipe_kind[1] <= read_kind;
    read_pipe_address[1] <= read_address;
    for (int s = 2; s <= WORD_DELAY; s++) begin
      read_pipe_index[s] <= read_pipe_index[s-1];
      read_pipe_kind[s] <= read_pipe_kind[s-1];
      read_pipe_address[s] <= read_pipe_address[s-1];
    end
  end

  // memory read results
  logic [RAM_DELAY:1] ram_pipe_valid;
  logic               ram_pipe_kind [RAM_DELAY:1];
  logic [2:0]         ram_pipe_inner [RAM_DELAY:1];
  logic [5:0]         ram_pipe_index [RAM_DELAY:1];
  logic               ram_pipe_first [RAM_DELAY:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_pipe_valid <= '0;
    end else begin
      ram_pipe_valid <= {ram_pipe_valid[RAM_DELAY-1:1], ram_valid & ~ram_write};
    end
  end

  always_ff @(posedge clk) begin
    ram_pipe_kind[1] <= ram_read_kind;
    ram_pipe_inner[1] <= ram_read_inner;
    ram_pipe_index[1] <= ram_read_index;
    ram_pipe_first[1] <= ram_read_first;
    for (int s = 2; s <= RAM_DELAY; s++) begin
      ram_pipe_kind[s] <= ram_pipe_kind[s-1];
      ram_pipe_inner[s] <= ram_pipe_inner[s-1];
      ram_pipe_index[s] <= ram_pipe_index[s-1];
      ram_pipe_first[s] <= ram_pipe_first[s-1];
    end
  end

  // scaling ops waiting for their factor word reads
  logic [WAIT_MAC:1] factor_pipe_valid;
  logic [2:0]        factor_pipe_row [WAIT_MAC:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_pipe_valid <= '0;
    end else begin
      factor_pipe_valid <= {factor_pipe_valid[WAIT_MAC-1:1], state == SCALE};
    end
  end

  always_ff @(posedge clk) begin
    factor_pipe_row[1] <= row;
    for (int s = 2; s <= WAIT_MAC; s++) begin
      factor_pipe_row[s] <= factor_pipe_row[s-1];
    end
  end

  // reciprocal writes: r and t in the factor's diagonal slot, then V(j, j)
  // The reciprocal result is broadcast to every unit, so only the one we
  // asked for is taken.
  logic [1:0] recip_write;
  logic [2:0] recip_column;
  logic       recip_expected;

  // decisions
  always_comb begin
    single_valid = 1'b0;
    single_index = '0;
    single_clear = 1'b0;
    single_negate = 1'b0;
    single_load = 1'b0;
    single_diag = 1'b0;
    single_scale = 1'b0;
    single_recip = 1'b0;
    single_conj_b = 1'b0;
    single_shift = '0;
    single_a = '0;
    single_b = '0;
    read_valid = 1'b0;
    read_index = '0;
    read_shift = '0;
    read_kind = KIND_DIAG;
    read_address = '0;
    ram_valid = 1'b0;
    ram_write = 1'b0;
    ram_address = '0;
    ram_data = '0;
    ram_read_kind = 1'b0;
    ram_read_inner = '0;
    ram_read_index = '0;
    ram_read_first = 1'b0;

    // results of lane reads
    if (read_pipe_valid[WORD_DELAY] && read_pipe_kind[WORD_DELAY] != KIND_DIAG) begin
      ram_valid = 1'b1;
      ram_write = 1'b1;
      ram_address = read_pipe_address[WORD_DELAY];
      ram_data = result_word;
      if (read_pipe_kind[WORD_DELAY] == KIND_COV) begin
        single_valid = 1'b1;
        single_index = result_index;
        single_load = 1'b1;
        single_diag = (result_index == 6'd0);
        single_shift = 5'd7;
        single_a = result_word;
      end
    end

    // results of memory reads
    if (ram_pipe_valid[RAM_DELAY] && ram_pipe_kind[RAM_DELAY]) begin
      single_valid = 1'b1;
      single_index = ram_pipe_index[RAM_DELAY];
      single_clear = ram_pipe_first[RAM_DELAY];
      single_negate = 1'b1;
      single_a = column_word[ram_pipe_inner[RAM_DELAY]];
      single_b = cov_rdata;
    end

    // reciprocal words
    if (recip_write == 2'd2) begin
      ram_valid = 1'b1;
      ram_write = 1'b1;
      ram_address = 9'(64 + packed_index(recip_column, recip_column));
      ram_data = {4'b0, recip_r_file[recip_column], 13'b0, recip_t_file[recip_column]};
    end else if (recip_write == 2'd1) begin
      ram_valid = 1'b1;
      ram_write = 1'b1;
      ram_address = 9'(128 + packed_index(recip_column, recip_column));
      ram_data = {16'(recip_r_file[recip_column]) << (3'd4 - recip_t_file[recip_column][1:0]), 16'b0};
    end

    // factor words, WAIT_MAC after their scaling ops
    if (factor_pipe_valid[WAIT_MAC]) begin
      read_valid = 1'b1;
      read_index = packed_index(factor_pipe_row[WAIT_MAC], column);
      read_shift = 6'd6;
      read_kind = KIND_FACTOR;
      read_address = 9'(64 + packed_index(factor_pipe_row[WAIT_MAC], column));
    end

    case (state)
      DIAG_READ: begin
        read_valid = 1'b1;
        read_index = packed_index(row, row);
        read_kind = KIND_DIAG;
      end
      COV_READ: begin
        read_valid = 1'b1;
        read_index = count;
        read_shift = {exponent[3], exponent, 1'b1};
        read_kind = KIND_COV;
        read_address = 9'(count);
      end
      SCALE: begin
        single_valid = 1'b1;
        single_index = packed_index(row, column);
        single_scale = 1'b1;
        single_recip = 1'b1;
        single_clear = 1'b1;
      end
      UPDATE: begin
        single_valid = 1'b1;
        single_index = packed_index(row, inner);
        single_negate = 1'b1;
        single_conj_b = 1'b1;
        single_diag = (row == inner) && (inner == column + 3'd1);
        single_a = column_word[row];
        single_b = column_word[inner];
      end
      ROW_READ: begin
        ram_valid = 1'b1;
        ram_address = 9'(64 + packed_index(row, inner));
        ram_read_inner = inner;
      end
      PRODUCT: begin
        ram_valid = 1'b1;
        ram_address = 9'(128 + packed_index(inner, column));
        ram_read_kind = 1'b1;
        ram_read_inner = inner;
        ram_read_index = packed_index(row, column);
        ram_read_first = (inner == column);
      end
      INVERSE_SCALE: begin
        single_valid = 1'b1;
        single_index = packed_index(row, column);
        single_scale = 1'b1;
        single_clear = 1'b1;
        single_shift = 5'(recip_t_file[row]);
        single_b = {recip_r_file[row], 4'b0, 16'b0};
      end
      INVERSE_READ: begin
        read_valid = 1'b1;
        read_index = packed_index(row, column);
        read_shift = 6'd6;
        read_kind = KIND_INVERSE;
        read_address = 9'(128 + packed_index(row, column));
      end
      default: begin
      end
    endcase
  end

  // state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      column <= '0;
      inner <= '0;
      count <= '0;
      timer <= '0;
      resload_done <= 1'b0;
      cov_done <= 1'b0;
      pending <= '0;
      word_count <= '0;
      beat_count <= '0;
      chip_busy <= 1'b0;
      chip_cycle <= '0;
      chip_first <= 1'b0;
      recip_write <= '0;
      recip_column <= '0;
      recip_expected <= 1'b0;
      exponent <= '0;
    end else begin
      resload_done <= 1'b0;
      cov_done <= 1'b0;
      if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end

      // residual words, one a cycle
      if (est_take) begin
        pending <= 2'd2;
        beat_count <= beat_count + 9'd1;
      end else if (write_now) begin
        pending <= pending - 2'd1;
      end
      if (write_now) begin
        word_count <= word_count + 9'd1;
      end

      // covariance products of one chip
      if (write_now && word_count[2:0] == 3'd7) begin
        chip_busy <= 1'b1;
        chip_first <= (word_count[8:3] == 6'd0);
      end else if (chip_busy && chip_cycle == 3'(CHIP_CYCLES - 1)) begin
        chip_busy <= 1'b0;
      end
      chip_cycle <= chip_cycle_next;

      // reciprocal of the current column
      if (rsqrt_valid) begin
        recip_expected <= 1'b1;
      end else if (recip_valid) begin
        recip_expected <= 1'b0;
      end
      if (recip_valid && recip_expected) begin
        recip_write <= 2'd2;
        recip_column <= column;
      end else if (recip_write != 2'd0) begin
        recip_write <= recip_write - 2'd1;
      end

      case (state)
        IDLE: begin
          if (resload_go) begin
            state <= RESIDUAL;
            pending <= '0;
            word_count <= '0;
            beat_count <= '0;
          end else if (cov_go) begin
            state <= DIAG_READ;
            row <= '0;
          end
        end

        RESIDUAL: begin
          if (write_now && word_count == 9'd511) begin
            state <= RESIDUAL_DRAIN;
            timer <= 4'(CHIP_CYCLES + WAIT_MAC);
          end
        end

        RESIDUAL_DRAIN: begin
          if (timer == 4'd0) begin
            state <= IDLE;
            resload_done <= 1'b1;
          end
        end

        DIAG_READ: begin
          row <= row + 3'd1;
          if (row == 3'd7) begin
            state <= DIAG_WAIT;
            timer <= 4'(ACC_DELAY + 1);
          end
        end

        DIAG_WAIT: begin
          if (timer == 4'd0) begin
            state <= COV_READ;
            exponent <= covariance_exponent(largest);
            count <= '0;
          end
        end

        COV_READ: begin
          count <= count + 6'd1;
          if (count == 6'd35) begin
            state <= COV_WAIT;
            timer <= 4'(WORD_DELAY + WAIT_DIAG);
          end
        end

        COV_WAIT: begin
          if (timer == 4'd0) begin
            state <= PIVOT_WAIT;
            column <= '0;
          end
        end

        PIVOT_WAIT: begin
          if (timer == 4'd0) begin
            state <= (column == 3'd7) ? RECIP_LAST : RECIP_WAIT;
            timer <= 4'(WAIT_RECIP - 1);
          end
        end

        RECIP_WAIT: begin
          if (timer == 4'd0) begin
            state <= SCALE;
            row <= column + 3'd1;
          end
        end

        // Each factor word is read WAIT_MAC after its scaling op, and the updates
        // start as the first word returns: they take the rows in the order the
        // words come back.
        SCALE: begin
          row <= row + 3'd1;
          if (row == 3'd7) begin
            state <= FACTOR_WAIT;
            timer <= 4'(2 * WAIT_MAC - 1 - (7 - int'(column)));
          end
        end

        FACTOR_WAIT: begin
          if (timer == 4'd0) begin
            state <= UPDATE;
            inner <= column + 3'd1;
            row <= column + 3'd1;
          end
        end

        UPDATE: begin
          if (row == 3'd7) begin
            inner <= inner + 3'd1;
            row <= inner + 3'd1;
            if (inner == 3'd7) begin
              state <= PIVOT_WAIT;
              column <= column + 3'd1;
              timer <= 4'(WAIT_DIAG - 1);
            end
          end else begin
            row <= row + 3'd1;
          end
        end

        RECIP_LAST: begin
          if (recip_write == 2'd1) begin
            state <= ROW_READ;
            row <= 3'd1;
            inner <= '0;
          end
        end

        // Each product is issued when its inverse word returns, which is after
        // the factor word of the same index has returned, so no wait is needed.
        ROW_READ: begin
          inner <= inner + 3'd1;
          if (inner == row - 3'd1) begin
            state <= PRODUCT;
            column <= '0;
            inner <= '0;
          end
        end

        PRODUCT: begin
          if (inner == row - 3'd1) begin
            column <= column + 3'd1;
            inner <= column + 3'd1;
            if (column == row - 3'd1) begin
              state <= PRODUCT_WAIT;
              timer <= 4'(RAM_DELAY + WAIT_MAC);
            end
          end else begin
            inner <= inner + 3'd1;
          end
        end

        PRODUCT_WAIT: begin
          if (timer == 4'd0) begin
            state <= INVERSE_SCALE;
            column <= '0;
          end
        end

        INVERSE_SCALE: begin
          column <= column + 3'd1;
          if (column == row - 3'd1) begin
            state <= INVERSE_SCALE_WAIT;
            timer <= 4'(WAIT_MAC - 1);
          end
        end

        INVERSE_SCALE_WAIT: begin
          if (timer == 4'd0) begin
            state <= INVERSE_READ;
            column <= '0;
          end
        end

        // The next row's reads start once this row's words are written, so the
        // u_cov port is never asked twice in a cycle. After the last row we also
        // wait until the last word is in the array.
        INVERSE_READ: begin
          column <= column + 3'd1;
          if (column == row - 3'd1) begin
            state <= INVERSE_WAIT;
            timer <= (row == 3'd7) ? 4'(WORD_DELAY + 3) : 4'(WORD_DELAY - 1);
          end
        end

        INVERSE_WAIT: begin
          if (timer == 4'd0) begin
            if (row == 3'd7) begin
              state <= IDLE;
              cov_done <= 1'b1;
            end else begin
              state <= ROW_READ;
              row <= row + 3'd1;
              inner <= '0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // rsqrt request, the cycle PIVOT_WAIT ends
  logic       pivot_now;
  logic [2:0] pivot_lane;

  assign pivot_now = (state == PIVOT_WAIT) && (timer == 4'd0);
  assign pivot_lane = lane_of(packed_index(column, column));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_valid <= 1'b0;
      rsqrt_lane <= '0;
    end else begin
      rsqrt_valid <= pivot_now;
      rsqrt_lane <= pivot_now ? pivot_lane : 3'd0;
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    if (est_take) begin
      beat <= est_data;
    end
    if (write_now) begin
      chip_next[word_count[2:0]] <= word_operand(word_now);
    end
    if (write_now && word_count[2:0] == 3'd7) begin
      for (int a = 0; a < 7; a++) begin
        chip_work[a] <= chip_next[a];
      end
      chip_work[7] <= word_operand(word_now);
    end
    if (recip_valid && recip_expected) begin
      recip_r_file[column] <= recip_r;
      recip_t_file[column] <= recip_t;
    end
    // The diagonal is registered before the compare, because its select spans every lane.
    diagonal <= result_acc_re;
    if (state == DIAG_READ && row == 3'd0) begin
      largest <= '0;
    end else if (diagonal_valid) begin
      if ($signed(diagonal) > $signed(largest)) begin
        largest <= diagonal;
      end
    end
    if (read_pipe_valid[WORD_DELAY] && read_pipe_kind[WORD_DELAY] == KIND_FACTOR) begin
      column_word[row_of(result_index)] <= result_word;
    end
    if (ram_pipe_valid[RAM_DELAY] && !ram_pipe_kind[RAM_DELAY]) begin
      column_word[ram_pipe_inner[RAM_DELAY]] <= cov_rdata;
    end
  end

  // request bundles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_en <= 1'b0;
      res_we <= 1'b0;
      cov_en <= 1'b0;
      cov_we <= 1'b0;
      op_valid <= '0;
      rd_valid <= '0;
    end else begin
      res_en <= write_now;
      res_we <= write_now;
      cov_en <= ram_valid;
      cov_we <= ram_write;
      for (int l = 0; l < LANES; l++) begin
        op_valid[l] <= (chip_busy && chip_product[l]) || (single_valid && lane_of(single_index) == 3'(l));
        rd_valid[l] <= read_valid && lane_of(read_index) == 3'(l);
      end
    end
  end

  // Fields of an idle lane are zero, because the bundles are ORed at the top.
  always_ff @(posedge clk) begin
    res_addr <= write_now ? word_count : 9'd0;
    res_wdata <= write_now ? word_now : 32'd0;
    cov_addr <= ram_valid ? ram_address : 9'd0;
    cov_wdata <= ram_write ? ram_data : 32'd0;
    for (int l = 0; l < LANES; l++) begin
      logic       chip_lane;
      logic       single_lane;
      logic       read_lane;
      chip_lane = chip_busy && chip_product[l];
      single_lane = single_valid && lane_of(single_index) == 3'(l);
      read_lane = read_valid && lane_of(read_index) == 3'(l);
      op_clear[l] <= (chip_lane && chip_first) || (single_lane && single_clear);
      op_negate[l] <= single_lane && single_negate;
      op_load[l] <= single_lane && single_load;
      op_diag[l] <= single_lane && single_diag;
      op_scale[l] <= single_lane && single_scale;
      op_recip[l] <= single_lane && single_recip;
      op_conj_b[l] <= chip_lane || (single_lane && single_conj_b);
      if (chip_lane) begin
        op_entry[3*l +: 3] <= chip_cycle;
        op_shift[5*l +: 5] <= '0;
        op_a[32*l +: 32] <= operand_word(chip_work[chip_row[l]]);
        op_b[32*l +: 32] <= operand_word(chip_work[chip_column[l]]);
      end else if (single_lane) begin
        op_entry[3*l +: 3] <= 3'(single_index / LANES);
        op_shift[5*l +: 5] <= single_shift;
        op_a[32*l +: 32] <= single_a;
        op_b[32*l +: 32] <= single_b;
      end else begin
        op_entry[3*l +: 3] <= '0;
        op_shift[5*l +: 5] <= '0;
        op_a[32*l +: 32] <= '0;
        op_b[32*l +: 32] <= '0;
      end
      rd_entry[3*l +: 3] <= read_lane ? 3'(read_index / LANES) : 3'd0;
      rd_shift[6*l +: 6] <= read_lane ? read_shift : 6'd0;
    end
  end

  // packed index of (i, j), i >= j
  function automatic logic [5:0] packed_index(input logic [2:0] i, input logic [2:0] j);
    packed_index = 6'(int'(i) * (int'(i) + 1) / 2 + int'(j));
  endfunction

  function automatic logic [2:0] row_of(input logic [5:0] index);
    row_of = '0;
    for (int i = 1; i < 8; i++) begin
      if (index >= 6'(i * (i + 1) / 2)) begin
        row_of = 3'(i);
      end
    end
  endfunction

  function automatic logic [2:0] column_of(input logic [5:0] index);
    column_of = 3'(int'(index) - int'(row_of(index)) * (int'(row_of(index)) + 1) / 2);
  endfunction

  function automatic logic [2:0] lane_of(input logic [5:0] index);
    lane_of = 3'(index % 6'(LANES));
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

  // e = ceil((bitlen(D) - 16) / 2)
  function automatic logic [3:0] covariance_exponent(input logic [31:0] value);
    int length;
    length = 0;
    for (int b = 0; b < 31; b++) begin
      if (value[b]) begin
        length = b + 1;
      end
    end
    covariance_exponent = 4'((length - 15) >>> 1);
  endfunction

endmodule
