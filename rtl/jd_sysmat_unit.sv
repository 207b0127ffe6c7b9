// System-matrix unit: the correlation blocks T0 and T1, then the matched filter of both halves.
// In the correlation phase we form each combined response b(l, a) on one lane pair with the code
// reversed, pass it through the shadow into the window, and despread it against the taps of every
// user, one user per pair and cycle, so the pairs build column l of T0 and T1 over eight antennas.
// The matched filter runs the same despreading loop over the whitened data ring, one symbol pair
// at a time, and asks the whitening unit to refill the ring between symbol pairs.
//
// Every decision is taken in one stage and presented five cycles later, when the tap or ring word
// read in the decision cycle has arrived, so lane ops, window controls and shadow loads line up.
module jd_sysmat_unit
  import jd_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // phase control
  input  logic                corr_go,
  output logic                corr_done,
  input  logic                mf_go,
  output logic                mf_done,
  input  logic [4:0]          cfg_users,
  input  logic [511:0]        cfg_codes,
  output logic [4:0]          pivot_scale,

  // ring fill by the whitening unit
  output logic                fill_req,
  output logic                fill_first,
  input  logic                fill_done,

  // memories
  output ram_req_t [3:0]      chan_req,
  input  logic [3:0][31:0]    chan_rdata,
  output ram_req_t            res_req,
  input  logic [31:0]         res_rdata,
  output ram_req_t            corr_req,
  output ram_req_t            mf_req,

  // lane op and read bundles
  output logic [LANES-1:0]    op_valid,
  output logic [LANES-1:0]    op_clear,
  output logic [LANES-1:0]    op_comb,
  output logic [LANES-1:0]    op_spread,
  output logic [LANES-1:0]    op_conj_b,
  output logic [3*LANES-1:0]  op_entry,
  output logic [5*LANES-1:0]  op_shift,
  output logic [32*LANES-1:0] op_b,
  output logic [32*LANES-1:0] op_code,
  output logic [LANES-1:0]    rd_valid,
  output logic [LANES-1:0]    rd_loading,
  output logic [3*LANES-1:0]  rd_entry,
  output logic [6*LANES-1:0]  rd_shift,
  input  logic [32*LANES-1:0] res_word,

  // window bundle
  output logic                win_shift,
  output logic [31:0]         win_shift_word,
  output logic                win_swap,
  output logic [1:0]          win_load_valid,
  output logic [9:0]          win_load_index,
  output logic [63:0]         win_load_word
);

  localparam int PAIRS = LANES / 2;
  localparam int ENTRIES = (MAX_USERS + PAIRS - 1) / PAIRS;

  // The last pair has a spare entry when the users do not fill every pair's entries (six and
  // seven lanes). Otherwise the unpaired lane forms the response alone, even half only.
  localparam bit SPREAD_PAIRED = (PAIRS * ENTRIES > MAX_USERS);
  localparam int SPREAD_LANE = SPREAD_PAIRED ? 2 * (PAIRS - 1) : LANES - 1;
  localparam logic [2:0] SPREAD_ENTRY = SPREAD_PAIRED ? 3'(ENTRIES - 1) : 3'd0;
  localparam int SPREAD_PARTNER = SPREAD_PAIRED ? SPREAD_LANE + 1 : SPREAD_LANE;
  localparam logic [4:0] SPREAD_LAST = SPREAD_PAIRED ? 5'd15 : 5'd31;

  // A response load lands eleven cycles after its op is presented, so the swap is decided this
  // many cycles after the last spread decision.
  localparam logic [3:0] SPREAD_SETTLE = 4'd10;

  // readout shifts (Q6 and Q7) and the response readout (b << 4, which Q1 undoes)
  localparam logic [5:0] SHIFT_CORR = 6'd5;
  localparam logic [5:0] SHIFT_MF = 6'd2;
  localparam logic [5:0] SHIFT_RESPONSE = 6'b111100;

  // result word of one lane, zero for an index past the last lane
  function automatic logic [31:0] lane_result(input logic [32*LANES-1:0] words, input int index);
    lane_result = '0;
    for (int l = 0; l < LANES; l++) begin
      if (l == index) begin
        lane_result = words[32*l +: 32];
      end
    end
  endfunction

  // operand 1 as a word
  localparam logic [31:0] WORD_ONE = 32'h0010_0000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_FILL,
    S_FILL_WAIT,
    S_LOAD,
    S_SWAP_TAPS,
    S_SPREAD,
    S_SPREAD_WAIT,
    S_SWAP,
    S_DESPREAD,
    S_WAIT_LOADER,
    S_DRAIN,
    S_READOUT
  } state_t;

  state_t     state;
  logic       corr_end;
  logic       mode_corr;
  logic [4:0] users;
  logic [3:0] user_last;
  logic [3:0] corr_user;
  logic [2:0] antenna;
  logic [3:0] tau;
  logic [4:0] round_base;
  logic [2:0] round;
  logic [4:0] step;
  logic [3:0] settle;
  logic       half;
  logic [3:0] symbol_pair;

  // despreading decisions of this cycle
  logic [PAIRS-1:0]      pair_valid;
  logic [PAIRS-1:0][4:0] pair_user;
  logic                  round_last;
  logic                  despread_now;
  logic                  shift_now;
  logic [3:0]            bank_busy;

  // The users of a round, which of them exist, their banks and whether the round is the last of
  // its delay are registered with the round, to keep the decision shallow.
  typedef struct packed {
    logic [PAIRS-1:0][4:0] user;
    logic [PAIRS-1:0]      valid;
    logic [3:0]            banks;
    logic                  last;
  } round_t;

  round_t round_now;
  round_t round_first;
  round_t round_next;

  function automatic round_t round_of(input logic [4:0] base, input logic [4:0] count);
    round_of = '0;
    for (int p = 0; p < PAIRS; p++) begin
      round_of.user[p] = base + 5'(p);
      round_of.valid[p] = (base + 5'(p) < count);
      if (base + 5'(p) < count) begin
        round_of.banks[2'(base + 5'(p))] = 1'b1;
      end
    end
    round_of.last = (base + 5'(PAIRS) >= count);
  endfunction

  assign round_first = round_of(5'd0, users);
  assign round_next = round_of(round_base + 5'(PAIRS), users);
  assign despread_now = (state == S_DESPREAD);
  assign round_last = round_now.last;
  assign shift_now = despread_now && round_last && (tau != 4'd15);
  assign bank_busy = despread_now ? round_now.banks : 4'd0;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_user[p] = round_now.user[p];
      pair_valid[p] = despread_now && round_now.valid[p];
    end
  end

  // shadow loader
  // In the correlation phase it writes the taps of the next user and antenna into shadow words
  // 15 to 30 and zeros elsewhere; in the matched filter the 32 ring chips of the next antenna.
  logic       loader_start;
  logic [3:0] loader_user;
  logic [2:0] loader_antenna;
  logic [5:0] loader_from;
  logic [5:0] loader_to;
  logic       loader_ring;
  logic [5:0] load_end;
  logic       load_ring;
  logic       loader_active;
  logic [3:0] load_user;
  logic [2:0] load_antenna;
  logic [5:0] load_count;
  logic [4:0] zero_count;
  logic       loader_done;
  logic       load_issue;
  logic       zero_issue;
  logic [1:0] load_bank;

  assign load_bank = load_user[1:0];
  assign load_issue = loader_active && (load_count != load_end)
                    && (mode_corr ? !bank_busy[load_bank] : !shift_now);
  assign zero_issue = loader_active && mode_corr && (zero_count != 5'd16);
  assign loader_done = !loader_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_active <= 1'b0;
      load_user <= '0;
      load_antenna <= '0;
      load_count <= '0;
      load_end <= '0;
      load_ring <= 1'b0;
      zero_count <= '0;
    end else if (loader_start) begin
      loader_active <= 1'b1;
      load_user <= loader_user;
      load_antenna <= loader_antenna;
      load_count <= loader_from;
      load_end <= loader_to;
      load_ring <= loader_ring;
      zero_count <= '0;
    end else if (loader_active) begin
      if (load_issue) begin
        load_count <= load_count + 6'd1;
      end
      if (zero_issue) begin
        zero_count <= zero_count + 5'd1;
      end
      if ((load_count + 6'(load_issue) == load_end)
          && (!mode_corr || zero_count + 5'(zero_issue) == 5'd16)) begin
        loader_active <= 1'b0;
      end
    end
  end

  // readout of the accumulators: one round read every 2 * PAIRS cycles, its words written while
  // the lanes hold it
  localparam logic [3:0] ROUND_SLOTS = 4'(2 * PAIRS);

  logic       readout_start;
  logic       readout_active;
  logic [2:0] readout_round;
  logic [4:0] readout_base;
  logic [3:0] readout_slot;
  logic [4:0] write_start;
  logic       write_active;
  logic [4:0] write_base;
  logic [3:0] write_slot;
  logic       readout_done;

  // phase control
  logic [2:0] next_antenna;
  logic       corr_start;

  assign next_antenna = antenna + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      mode_corr <= 1'b0;
      users <= '0;
      user_last <= '0;
      corr_user <= '0;
      antenna <= '0;
      tau <= '0;
      round_base <= '0;
      round <= '0;
      round_now <= '0;
      step <= '0;
      settle <= '0;
      half <= 1'b0;
      symbol_pair <= '0;
      corr_end <= 1'b0;
      mf_done <= 1'b0;
      fill_req <= 1'b0;
      fill_first <= 1'b0;
    end else begin
      corr_end <= 1'b0;
      mf_done <= 1'b0;
      fill_req <= 1'b0;
      fill_first <= 1'b0;
      case (state)
        S_IDLE: begin
          if (corr_go) begin
            state <= S_LOAD;
            mode_corr <= 1'b1;
            users <= cfg_users;
            user_last <= 4'(cfg_users - 5'd1);
            corr_user <= '0;
            antenna <= '0;
          end else if (mf_go) begin
            state <= S_FILL;
            mode_corr <= 1'b0;
            users <= cfg_users;
            user_last <= 4'(cfg_users - 5'd1);
            half <= 1'b0;
            symbol_pair <= '0;
            antenna <= '0;
          end
        end

        S_FILL: begin
          if (loader_done) begin
            fill_req <= 1'b1;
            fill_first <= (symbol_pair == 4'd0);
            state <= S_FILL_WAIT;
          end
        end

        S_FILL_WAIT: begin
          if (fill_done) begin
            state <= S_LOAD;
            antenna <= '0;
          end
        end

        S_LOAD: begin
          if (loader_done && !loader_start) begin
            state <= mode_corr ? S_SWAP_TAPS : S_SWAP;
          end
        end

        S_SWAP_TAPS: begin
          state <= S_SPREAD;
          step <= '0;
        end

        S_SPREAD: begin
          step <= step + 5'd1;
          if (step == SPREAD_LAST) begin
            state <= S_SPREAD_WAIT;
            settle <= SPREAD_SETTLE;
          end
        end

        S_SPREAD_WAIT: begin
          settle <= settle - 4'd1;
          if (settle == 4'd0) begin
            state <= S_SWAP;
          end
        end

        S_SWAP: begin
          state <= S_DESPREAD;
          tau <= '0;
          round_base <= '0;
          round <= '0;
          round_now <= round_first;
        end

        S_DESPREAD: begin
          if (round_last) begin
            round_base <= '0;
            round <= '0;
            round_now <= round_first;
            tau <= tau + 4'd1;
            if (tau == 4'd15) begin
              if (antenna == 3'd7) begin
                state <= S_DRAIN;
                settle <= 4'd9;
              end else begin
                state <= S_WAIT_LOADER;
                antenna <= next_antenna;
              end
            end
          end else begin
            round_base <= round_base + 5'(PAIRS);
            round <= round + 3'd1;
            round_now <= round_next;
          end
        end

        S_WAIT_LOADER: begin
          if (loader_done) begin
            state <= mode_corr ? S_SWAP_TAPS : S_SWAP;
          end
        end

        S_DRAIN: begin
          settle <= settle - 4'd1;
          if (settle == 4'd0) begin
            state <= S_READOUT;
          end
        end

        S_READOUT: begin
          if (readout_done) begin
            antenna <= '0;
            if (mode_corr) begin
              if (corr_user == user_last) begin
                state <= S_IDLE;
                corr_end <= 1'b1;
              end else begin
                state <= S_WAIT_LOADER;
                corr_user <= corr_user + 4'd1;
              end
            end else if (symbol_pair == 4'd10) begin
              if (half) begin
                state <= S_IDLE;
                mf_done <= 1'b1;
              end else begin
                state <= S_FILL;
                half <= 1'b1;
                symbol_pair <= '0;
              end
            end else begin
              state <= S_FILL;
              symbol_pair <= symbol_pair + 4'd1;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign corr_start = (state == S_IDLE) && corr_go;
  assign readout_start = (state == S_DRAIN) && (settle == 4'd0);

  // The loader starts for the first step of a phase, and at every swap into the despreading window
  // for the step after it. In the matched filter the last antenna's swap also starts the first 15
  // words of the next symbol pair, which the next fill leaves in place.
  always_comb begin
    loader_start = 1'b0;
    loader_user = corr_user;
    loader_antenna = next_antenna;
    loader_from = '0;
    loader_to = mode_corr ? 6'd16 : 6'd32;
    loader_ring = symbol_pair[0];
    if (corr_start) begin
      loader_start = 1'b1;
      loader_user = '0;
      loader_antenna = '0;
      loader_to = 6'd16;
    end else if (state == S_FILL_WAIT && fill_done) begin
      loader_start = 1'b1;
      loader_antenna = '0;
      loader_from = (symbol_pair == 4'd0) ? 6'd0 : 6'd15;
    end else if (state == S_SWAP) begin
      if (antenna != 3'd7) begin
        loader_start = 1'b1;
      end else if (mode_corr && corr_user != user_last) begin
        loader_start = 1'b1;
        loader_user = corr_user + 4'd1;
        loader_antenna = '0;
      end else if (!mode_corr && symbol_pair != 4'd10) begin
        loader_start = 1'b1;
        loader_antenna = '0;
        loader_to = 6'd15;
        loader_ring = ~symbol_pair[0];
      end
    end
  end

  // decision stage
  logic       dec_spread;
  logic       dec_swap;

  assign dec_spread = (state == S_SPREAD);
  assign dec_swap = (state == S_SWAP_TAPS) || (state == S_SWAP);

  // memory requests, presented one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_req <= '0;
      res_req <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        chan_req[b] <= '0;
        for (int p = 0; p < PAIRS; p++) begin
          if (pair_valid[p] && pair_user[p][1:0] == 2'(b)) begin
            chan_req[b].en <= 1'b1;
            chan_req[b].addr <= {pair_user[p][3:2], antenna, tau};
          end
        end
        if (load_issue && mode_corr && load_bank == 2'(b)) begin
          chan_req[b].en <= 1'b1;
          chan_req[b].addr <= {load_user[3:2], load_antenna, load_count[3:0]};
        end
      end
      res_req <= '0;
      if (shift_now && !mode_corr) begin
        res_req.en <= 1'b1;
        res_req.addr <= {~symbol_pair[0], 1'b0, tau, antenna};
      end else if (load_issue && !mode_corr) begin
        res_req.en <= 1'b1;
        res_req.addr <= {load_ring, load_count[4:0], load_antenna};
      end
    end
  end

  // decision pipeline to the presentation stage
  typedef struct packed {
    logic [PAIRS-1:0]      pair_valid;
    logic [PAIRS-1:0][3:0] pair_user;
    logic [2:0]            entry;
    logic                  clear;
    logic                  spread;
    logic                  matched;
    logic                  shift;
    logic                  shift_ring;
    logic                  swap;
    logic                  load;
    logic [4:0]            load_index;
    logic                  load_ring;
    logic [1:0]            load_bank;
    logic                  zero;
    logic [4:0]            zero_index;
  } issue_t;

  issue_t issue;
  issue_t issue_line [4];

  always_comb begin
    issue = '0;
    issue.pair_valid = pair_valid;
    for (int p = 0; p < PAIRS; p++) begin
      issue.pair_user[p] = pair_user[p][3:0];
    end
    issue.entry = round;
    issue.clear = (antenna == 3'd0) && (tau == 4'd0);
    issue.spread = dec_spread;
    issue.matched = !mode_corr;
    issue.shift = shift_now || dec_spread;
    issue.shift_ring = shift_now && !mode_corr;
    issue.swap = dec_swap;
    issue.load = load_issue;
    issue.load_index = mode_corr ? 5'(load_count[3:0]) + 5'd15 : load_count[4:0];
    issue.load_ring = !mode_corr;
    issue.load_bank = load_bank;
    issue.zero = zero_issue;
    issue.zero_index = (zero_count == 5'd15) ? 5'd31 : zero_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        issue_line[i] <= '0;
      end
    end else begin
      issue_line[0] <= issue;
      for (int i = 1; i < 4; i++) begin
        issue_line[i] <= issue_line[i-1];
      end
    end
  end

  // presentation stage
  issue_t     present;
  logic [3:0] spread_user;
  logic [31:0] spread_code;

  assign present = issue_line[3];
  assign spread_user = corr_user;

  // The response is formed with the code reversed in time.
  for (genvar q = 0; q < 16; q++) begin : g_reverse
    assign spread_code[2*q +: 2] = cfg_codes[32*spread_user + 2*(15-q) +: 2];
  end

  logic [LANES-1:0] spread_lanes;

  always_comb begin
    spread_lanes = '0;
    spread_lanes[SPREAD_LANE] = 1'b1;
    if (SPREAD_PAIRED) begin
      spread_lanes[SPREAD_LANE+1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= present.spread ? spread_lanes : '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (present.pair_valid[p]) begin
          op_valid[2*p] <= 1'b1;
          op_valid[2*p+1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      op_clear[l] <= 1'b0;
      op_comb[l] <= 1'b0;
      op_spread[l] <= 1'b0;
      op_conj_b[l] <= 1'b0;
      op_entry[3*l +: 3] <= '0;
      op_shift[5*l +: 5] <= '0;
      op_b[32*l +: 32] <= '0;
      op_code[32*l +: 32] <= '0;
      if (present.spread && spread_lanes[l]) begin
        op_clear[l] <= 1'b1;
        op_comb[l] <= 1'b1;
        op_spread[l] <= 1'b1;
        op_entry[3*l +: 3] <= SPREAD_ENTRY;
        op_b[32*l +: 32] <= WORD_ONE;
        op_code[32*l +: 32] <= spread_code;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int d = 0; d < 2; d++) begin
        if (present.pair_valid[p]) begin
          op_clear[2*p+d] <= present.clear;
          op_comb[2*p+d] <= 1'b1;
          op_conj_b[2*p+d] <= 1'b1;
          op_entry[3*(2*p+d) +: 3] <= present.entry;
          op_shift[5*(2*p+d) +: 5] <= present.matched ? 5'd4 : 5'd0;
          op_b[32*(2*p+d) +: 32] <= chan_rdata[present.pair_user[p][1:0]];
          op_code[32*(2*p+d) +: 32] <= cfg_codes[32*present.pair_user[p] +: 32];
        end
      end
    end
  end

  // window controls and shadow loads from the loader
  logic        response_load;
  logic [4:0]  response_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_shift <= 1'b0;
      win_swap <= 1'b0;
      win_load_valid <= '0;
    end else begin
      win_shift <= present.shift;
      win_swap <= present.swap;
      win_load_valid[0] <= present.load || response_load;
      win_load_valid[1] <= present.zero || (response_load && SPREAD_PAIRED);
    end
  end

  always_ff @(posedge clk) begin
    win_shift_word <= present.shift_ring ? res_rdata : 32'd0;
    win_load_index <= '0;
    win_load_word <= '0;
    if (response_load) begin
      win_load_index <= {response_index + 5'd16, response_index};
      win_load_word <= {res_word[32*SPREAD_PARTNER +: 32], res_word[32*SPREAD_LANE +: 32]};
    end else begin
      if (present.zero) begin
        win_load_index[9:5] <= present.zero_index;
      end
      if (present.load) begin
        win_load_index[4:0] <= present.load_index;
        win_load_word[31:0] <= present.load_ring ? res_rdata : chan_rdata[present.load_bank];
      end
    end
  end

  // response readback: read six cycles after the spread op is presented, load four cycles later
  logic [10:0]     spread_line;
  logic [10:0][4:0] spread_step;
  logic [4:0]      present_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_step <= '0;
    end else if (present.spread) begin
      present_step <= present_step + 5'd1;
    end else if (present.swap) begin
      present_step <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_line <= '0;
      spread_step <= '0;
    end else begin
      spread_line <= {spread_line[9:0], present.spread};
      spread_step <= {spread_step[9:0], present_step};
    end
  end

  assign response_load = spread_line[10];
  assign response_index = spread_step[10];

  // accumulator reads and result writes
  logic [LANES-1:0] readout_lanes;
  logic             readout_read;
  logic [4:0]       write_user;
  logic             write_odd;
  logic             write_valid;
  logic [31:0]      write_word;
  logic [4:0]       write_symbol;

  always_comb begin
    readout_lanes = '0;
    for (int l = 0; l < 2 * PAIRS; l++) begin
      readout_lanes[l] = (readout_base + 5'(l / 2) < users);
    end
  end

  assign readout_read = readout_active && (readout_slot == 4'd0);
  assign readout_done = write_active && (write_slot == ROUND_SLOTS - 4'd1)
                      && (write_base + 5'(PAIRS) >= users);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_round <= '0;
      readout_base <= '0;
      readout_slot <= '0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
      readout_round <= '0;
      readout_base <= '0;
      readout_slot <= '0;
    end else if (readout_active) begin
      readout_slot <= readout_slot + 4'd1;
      if (readout_slot == ROUND_SLOTS - 4'd1) begin
        readout_slot <= '0;
        readout_round <= readout_round + 3'd1;
        readout_base <= readout_base + 5'(PAIRS);
        if (readout_base + 5'(PAIRS) >= users) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  // A round's words leave from the fifth cycle after its read, when res_word holds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_start <= '0;
      write_active <= 1'b0;
      write_base <= '0;
      write_slot <= '0;
    end else begin
      write_start <= {write_start[3:0], readout_start};
      if (write_start[4]) begin
        write_active <= 1'b1;
        write_base <= '0;
        write_slot <= '0;
      end else if (write_active) begin
        write_slot <= write_slot + 4'd1;
        if (write_slot == ROUND_SLOTS - 4'd1) begin
          write_slot <= '0;
          write_base <= write_base + 5'(PAIRS);
          if (write_base + 5'(PAIRS) >= users) begin
            write_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= '0;
      if (readout_read) begin
        rd_valid <= readout_lanes;
      end
      if (spread_line[5]) begin
        rd_valid <= spread_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rd_loading[l] <= 1'b0;
      rd_entry[3*l +: 3] <= '0;
      rd_shift[6*l +: 6] <= '0;
      if (readout_read && readout_lanes[l]) begin
        rd_loading[l] <= mode_corr && (l % 2 == 0) && (readout_base + 5'(l / 2) == 5'(corr_user));
        rd_entry[3*l +: 3] <= readout_round;
        rd_shift[6*l +: 6] <= mode_corr ? SHIFT_CORR : SHIFT_MF;
      end
      if (spread_line[5] && spread_lanes[l]) begin
        rd_entry[3*l +: 3] <= SPREAD_ENTRY;
        rd_shift[6*l +: 6] <= SHIFT_RESPONSE;
      end
    end
  end

  assign write_user = write_base + 5'(write_slot[3:1]);
  assign write_odd = write_slot[0];
  assign write_valid = write_active && (write_user < users);
  assign write_word = lane_result(res_word, int'(write_slot));
  assign write_symbol = {symbol_pair, write_odd};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_req <= '0;
      mf_req <= '0;
    end else begin
      corr_req <= '0;
      mf_req <= '0;
      if (write_valid && mode_corr) begin
        corr_req.en <= 1'b1;
        corr_req.we <= 1'b1;
        corr_req.addr <= {write_odd, write_user[3:0], corr_user};
        corr_req.wdata <= write_word;
      end
      if (write_valid && !mode_corr) begin
        if (half) begin
          corr_req.en <= 1'b1;
          corr_req.we <= 1'b1;
          corr_req.addr <= {write_symbol, write_user[3:0]};
          corr_req.wdata <= write_word;
        end else begin
          mf_req.en <= 1'b1;
          mf_req.we <= 1'b1;
          mf_req.addr <= {write_symbol, write_user[3:0]};
          mf_req.wdata <= write_word;
        end
      end
    end
  end

  // largest diagonal of T0 after the loading, which sets the block factor's pivot scale
  // The diagonal word is compared a cycle after it is written, from the write register, so the
  // phase ends a cycle after its last write.
  logic signed [15:0] diag_largest;
  logic               diag_write;
  logic               diag_check;

  assign diag_write = write_valid && mode_corr && !write_odd && (write_user[3:0] == corr_user);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_largest <= '0;
      diag_check <= 1'b0;
      corr_done <= 1'b0;
      pivot_scale <= 5'd16;
    end else begin
      diag_check <= diag_write;
      corr_done <= corr_end;
      if (corr_start) begin
        diag_largest <= '0;
      end else if (diag_check && $signed(corr_req.wdata[31:16]) > diag_largest) begin
        diag_largest <= $signed(corr_req.wdata[31:16]);
      end
      if (corr_done) begin
        pivot_scale <= 5'd16 - bit_length(diag_largest);
      end
    end
  end

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        bit_length = 5'(b + 1);
      end
    end
  endfunction

endmodule
