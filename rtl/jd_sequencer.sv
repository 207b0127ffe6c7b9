// Phase control of one slot, from START to the end of back substitution.
// Each phase begins with a one-cycle go pulse to its unit and ends on the unit's
// done pulse. The go pulses, the busy and hold flags and the phase code are fields of
// the state code, so every control output leaves a flop with no decoding behind it.
module jd_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        resload_done,
  input  logic        cov_done,
  input  logic        chan_done,
  input  logic        corr_done,
  input  logic        bfact_done,
  input  logic        mf_done,
  input  logic        subst_done,
  input  logic        mf_drained,
  input  logic        corr_drained,

  output logic        resload_go,
  output logic        cov_go,
  output logic        chan_go,
  output logic        corr_go,
  output logic        bfact_go,
  output logic        mf_go,
  output logic        subst_go,
  output logic        solved,
  output logic        busy,
  output logic        hold,
  output logic [3:0]  phase,
  output logic        est_open,
  output logic        smp_open,
  output logic [31:0] slot_cycles
);

  // state code: solved, hold, go[6:0], busy, phase[2:0]
  typedef logic [12:0] state_t;

  localparam state_t IDLE       = 13'b0_0_0000000_0_000;
  localparam state_t SOLVED     = 13'b1_0_0000000_0_000;
  localparam state_t RESLOAD_GO = 13'b0_0_0000001_1_001;
  localparam state_t RESLOAD    = 13'b0_0_0000000_1_001;
  localparam state_t COV_GO     = 13'b0_0_0000010_1_010;
  localparam state_t COV        = 13'b0_0_0000000_1_010;
  localparam state_t CHAN_GO    = 13'b0_0_0000100_1_011;
  localparam state_t CHAN       = 13'b0_0_0000000_1_011;
  localparam state_t CORR_HOLD  = 13'b0_1_0000000_1_100;
  localparam state_t CORR_GO    = 13'b0_0_0001000_1_100;
  localparam state_t CORR       = 13'b0_0_0000000_1_100;
  localparam state_t BFACT_GO   = 13'b0_0_0010000_1_101;
  localparam state_t BFACT      = 13'b0_0_0000000_1_101;
  localparam state_t MF_HOLD    = 13'b0_1_0000000_1_110;
  localparam state_t MF_GO      = 13'b0_0_0100000_1_110;
  localparam state_t MF         = 13'b0_0_0000000_1_110;
  localparam state_t SUBST_GO   = 13'b0_0_1000000_1_111;
  localparam state_t SUBST      = 13'b0_0_0000000_1_111;

  state_t state;
  state_t state_next;

  logic [31:0] cycle_count;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, SOLVED: begin
        state_next = start ? RESLOAD_GO : IDLE;
      end
      RESLOAD_GO: state_next = RESLOAD;
      RESLOAD: begin
        if (resload_done) begin
          state_next = COV_GO;
        end
      end
      COV_GO: state_next = COV;
      COV: begin
        if (cov_done) begin
          state_next = CHAN_GO;
        end
      end
      CHAN_GO: state_next = CHAN;
      CHAN: begin
        if (chan_done) begin
          state_next = CORR_HOLD;
        end
      end
      CORR_HOLD: begin
        if (corr_drained) begin
          state_next = CORR_GO;
        end
      end
      CORR_GO: state_next = CORR;
      CORR: begin
        if (corr_done) begin
          state_next = BFACT_GO;
        end
      end
      BFACT_GO: state_next = BFACT;
      BFACT: begin
        if (bfact_done) begin
          state_next = MF_HOLD;
        end
      end
      MF_HOLD: begin
        if (mf_drained) begin
          state_next = MF_GO;
        end
      end
      MF_GO: state_next = MF;
      MF: begin
        if (mf_done) begin
          state_next = SUBST_GO;
        end
      end
      SUBST_GO: state_next = SUBST;
      SUBST: begin
        if (subst_done) begin
          state_next = SOLVED;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // outputs straight from the state flops
  assign solved = state[12];
  assign hold = state[11];
  assign resload_go = state[4];
  assign cov_go = state[5];
  assign chan_go = state[6];
  assign corr_go = state[7];
  assign bfact_go = state[8];
  assign mf_go = state[9];
  assign subst_go = state[10];
  assign busy = state[3];
  assign phase = {1'b0, state[2:0]};

  // stream windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_open <= 1'b0;
      smp_open <= 1'b0;
    end else begin
      est_open <= (state_next[2:0] == 3'd1) | (state_next[2:0] == 3'd3);
      smp_open <= (state_next[2:0] == 3'd6) & ~state_next[11];
    end
  end

  // slot cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      slot_cycles <= 32'd0;
    end else begin
      if (start) begin
        cycle_count <= 32'd0;
      end else if (busy) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (solved) begin
        slot_cycles <= cycle_count;
      end
    end
  end

endmodule
