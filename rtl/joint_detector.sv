// Joint detector top level
module joint_detector
  import jd_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [191:0] smp_data,
  output logic         smp_ready,

  input  logic         est_valid,
  input  logic         est_first,
  input  logic [63:0]  est_data,
  output logic         est_ready,

  output logic         sym_valid,
  output logic         sym_last,
  output logic [31:0]  sym_data,
  input  logic         sym_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_record_n;

  jd_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  jd_reset_sync u_rst_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_apb_n)
  );

  // The input streams' record of started slots is cleared only while both resets are low, because
  // the sources carry on through either reset alone. A kit gate keeps the two pins apart from any
  // other logic in front of the synchronizer.
  logic rst_both_n;

  sky130_fd_sc_hd__or2_1 u_rst_both (
    .A (rst_n),
    .B (presetn),
    .X (rst_both_n)
  );

  jd_reset_sync u_rst_record (
    .clk        (clk),
    .rst_n      (rst_both_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_record_n)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

  // memory request bundles
  // Each unit drives zeros while it does not own a memory, so the bundles of
  // one memory are simply ORed in front of its input flops.
  function automatic bit drives(input int ram, input int source);
    case (source)
      SRC_COV: return (ram == RAM_RES) || (ram == RAM_COV);
      SRC_WHITEN: return (ram == RAM_RES) || (ram == RAM_COV) || (ram >= RAM_CHAN0 && ram <= RAM_CHAN3);
      SRC_SYSMAT: return (ram == RAM_RES) || (ram >= RAM_CHAN0 && ram <= RAM_CHAN3) || (ram == RAM_CORR) || (ram == RAM_MF);
      SRC_BCHOL: return (ram == RAM_RES) || (ram == RAM_COV) || (ram == RAM_CORR) || (ram == RAM_FACT) || (ram == RAM_MF);
      SRC_OUT: return (ram == RAM_MF) || (ram == RAM_CORR) || (ram == RAM_SYM);
      default: return 1'b0;
    endcase
  endfunction

  ram_req_t [RAMS-1:0][SOURCES-1:0] ram_req;
  ram_req_t [RAMS-1:0]              ram_merged;
  logic     [RAMS-1:0][31:0]        ram_rdata;

  for (genvar m = 0; m < RAMS; m++) begin : g_ram_merge
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      if (!drives(m, s)) begin : g_tie
        assign ram_req[m][s] = '0;
      end
    end

    always_comb begin
      ram_merged[m] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        ram_merged[m] = ram_merged[m] | ram_req[m][s];
      end
    end
  end

  // memories
  jd_sram512 u_res (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_RES].en),
    .we    (ram_merged[RAM_RES].we),
    .addr  (ram_merged[RAM_RES].addr),
    .wdata (ram_merged[RAM_RES].wdata),
    .rdata (ram_rdata[RAM_RES])
  );

  jd_sram512 u_chan0 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_CHAN0].en),
    .we    (ram_merged[RAM_CHAN0].we),
    .addr  (ram_merged[RAM_CHAN0].addr),
    .wdata (ram_merged[RAM_CHAN0].wdata),
    .rdata (ram_rdata[RAM_CHAN0])
  );

  jd_sram512 u_chan1 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_CHAN1].en),
    .we    (ram_merged[RAM_CHAN1].we),
    .addr  (ram_merged[RAM_CHAN1].addr),
    .wdata (ram_merged[RAM_CHAN1].wdata),
    .rdata (ram_rdata[RAM_CHAN1])
  );

  jd_sram512 u_chan2 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_CHAN2].en),
    .we    (ram_merged[RAM_CHAN2].we),
    .addr  (ram_merged[RAM_CHAN2].addr),
    .wdata (ram_merged[RAM_CHAN2].wdata),
    .rdata (ram_rdata[RAM_CHAN2])
  );

  jd_sram512 u_chan3 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_CHAN3].en),
    .we    (ram_merged[RAM_CHAN3].we),
    .addr  (ram_merged[RAM_CHAN3].addr),
    .wdata (ram_merged[RAM_CHAN3].wdata),
    .rdata (ram_rdata[RAM_CHAN3])
  );

  jd_sram512 u_cov (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_COV].en),
    .we    (ram_merged[RAM_COV].we),
    .addr  (ram_merged[RAM_COV].addr),
    .wdata (ram_merged[RAM_COV].wdata),
    .rdata (ram_rdata[RAM_COV])
  );

  jd_sram512 u_corr (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_CORR].en),
    .we    (ram_merged[RAM_CORR].we),
    .addr  (ram_merged[RAM_CORR].addr),
    .wdata (ram_merged[RAM_CORR].wdata),
    .rdata (ram_rdata[RAM_CORR])
  );

  jd_sram512 u_fact (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_FACT].en),
    .we    (ram_merged[RAM_FACT].we),
    .addr  (ram_merged[RAM_FACT].addr),
    .wdata (ram_merged[RAM_FACT].wdata),
    .rdata (ram_rdata[RAM_FACT])
  );

  jd_sram512 u_mf (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_MF].en),
    .we    (ram_merged[RAM_MF].we),
    .addr  (ram_merged[RAM_MF].addr),
    .wdata (ram_merged[RAM_MF].wdata),
    .rdata (ram_rdata[RAM_MF])
  );

  jd_sram256 u_sym (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (ram_merged[RAM_SYM].en),
    .we    (ram_merged[RAM_SYM].we),
    .addr  (ram_merged[RAM_SYM].addr[7:0]),
    .wdata (ram_merged[RAM_SYM].wdata),
    .rdata (ram_rdata[RAM_SYM])
  );

  // slot settings
  logic [4:0]   cfg_users;
  logic [15:0]  cfg_loading;
  logic [511:0] cfg_codes;

  // input streams
  logic         est_open;
  logic         smp_open;
  logic         start;
  logic         est_beat_valid;
  logic [63:0]  est_beat_data;
  logic         est_take;
  logic         smp_beat_valid;
  logic [191:0] smp_beat_data;
  logic         smp_take;
  logic         est_discard;
  logic         smp_discard;
  logic         est_framing;
  logic         smp_framing;

  jd_stream_in #(
    .WIDTH (SMP_WIDTH)
  ) u_smp_if (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_record_n  (rst_record_n),
    .in_valid      (smp_valid),
    .in_first      (smp_first),
    .in_data       (smp_data),
    .in_ready      (smp_ready),
    .open          (smp_open),
    .arm           (start),
    .total         (11'd704),
    .beat_valid    (smp_beat_valid),
    .beat_data     (smp_beat_data),
    .beat_take     (smp_take),
    .discard_event (smp_discard),
    .framing_event (smp_framing)
  );

  jd_stream_in #(
    .WIDTH (EST_WIDTH)
  ) u_est_if (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_record_n  (rst_record_n),
    .in_valid      (est_valid),
    .in_first      (est_first),
    .in_data       (est_data),
    .in_ready      (est_ready),
    .open          (est_open),
    .arm           (start),
    .total         ({cfg_users, 6'd0} + 11'd256),
    .beat_valid    (est_beat_valid),
    .beat_data     (est_beat_data),
    .beat_take     (est_take),
    .discard_event (est_discard),
    .framing_event (est_framing)
  );

  // register access
  logic         reg_valid;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         irq_core;

  jd_apb_bridge u_bridge (
    .pclk        (pclk),
    .rst_apb_n   (rst_apb_n),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk         (clk),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .irq_core    (irq_core)
  );

  logic         busy;
  logic [3:0]   phase;
  logic         drain;
  logic [31:0]  slot_cycles;
  logic         solved;
  logic         drained_event;

  // The pivot floor arrives with the B stepping.
  logic         floor_event;

  assign floor_event = 1'b0;

  jd_regfile #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .busy          (busy),
    .phase         (phase),
    .wait_smp      (smp_open & ~smp_beat_valid),
    .wait_est      (est_open & ~est_beat_valid),
    .drain         (drain),
    .slot_cycles   (slot_cycles),
    .solved_event  (solved),
    .drained_event (drained_event),
    .discard_event (smp_discard | est_discard),
    .floor_event   (floor_event),
    .framing_event ({smp_framing, est_framing}),
    .start         (start),
    .cfg_users     (cfg_users),
    .cfg_loading   (cfg_loading),
    .cfg_codes     (cfg_codes),
    .irq_core      (irq_core)
  );

  // phase control
  logic resload_go;
  logic cov_go;
  logic chan_go;
  logic corr_go;
  logic bfact_go;
  logic mf_go;
  logic subst_go;
  logic resload_done;
  logic cov_done;
  logic chan_done;
  logic corr_done;
  logic bfact_done;
  logic mf_done;
  logic subst_done;
  logic hold;
  logic mf_drained;
  logic corr_drained;

  jd_sequencer u_seq (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .start        (start),
    .resload_done (resload_done),
    .cov_done     (cov_done),
    .chan_done    (chan_done),
    .corr_done    (corr_done),
    .bfact_done   (bfact_done),
    .mf_done      (mf_done),
    .subst_done   (subst_done),
    .mf_drained   (mf_drained),
    .corr_drained (corr_drained),
    .resload_go   (resload_go),
    .cov_go       (cov_go),
    .chan_go      (chan_go),
    .corr_go      (corr_go),
    .bfact_go     (bfact_go),
    .mf_go        (mf_go),
    .subst_go     (subst_go),
    .solved       (solved),
    .busy         (busy),
    .hold         (hold),
    .phase        (phase),
    .est_open     (est_open),
    .smp_open     (smp_open),
    .slot_cycles  (slot_cycles)
  );

  // shared lanes, window and reciprocal square root
  // Each unit drives its bundle to zero while it does not own the resource, so
  // the bundles are ORed in front of the resource's input registers.
  localparam int UNITS = 4;

  typedef struct packed {
    logic [LANES-1:0]    valid;
    logic [LANES-1:0]    clear;
    logic [LANES-1:0]    negate;
    logic [LANES-1:0]    load;
    logic [LANES-1:0]    diag;
    logic [LANES-1:0]    comb;
    logic [LANES-1:0]    spread;
    logic [LANES-1:0]    scale;
    logic [LANES-1:0]    recip;
    logic [LANES-1:0]    conj_a;
    logic [LANES-1:0]    conj_b;
    logic [3*LANES-1:0]  entry;
    logic [5*LANES-1:0]  shift;
    logic [32*LANES-1:0] a;
    logic [32*LANES-1:0] b;
    logic [32*LANES-1:0] code;
    logic [LANES-1:0]    rd_valid;
    logic [LANES-1:0]    rd_loading;
    logic [3*LANES-1:0]  rd_entry;
    logic [6*LANES-1:0]  rd_shift;
  } lane_req_t;

  typedef struct packed {
    logic        shift;
    logic [31:0] shift_word;
    logic        swap;
    logic [1:0]  load_valid;
    logic [9:0]  load_index;
    logic [63:0] load_word;
  } window_req_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
  } rsqrt_req_t;

  lane_req_t   [UNITS-1:0] lane_req;
  window_req_t [UNITS-1:0] window_req;
  rsqrt_req_t  [UNITS-1:0] rsqrt_req;
  lane_req_t               lane_merged;
  window_req_t             window_merged;
  rsqrt_req_t              rsqrt_merged;

  always_comb begin
    lane_merged = '0;
    window_merged = '0;
    rsqrt_merged = '0;
    for (int u = 0; u < UNITS; u++) begin
      lane_merged = lane_merged | lane_req[u];
      window_merged = window_merged | window_req[u];
      rsqrt_merged = rsqrt_merged | rsqrt_req[u];
    end
  end

  logic [64*LANES-1:0] lane_acc;
  logic [32*LANES-1:0] lane_word;
  logic [32*LANES-1:0] lane_diag;
  logic [767:0]        window;
  logic                recip_valid;
  logic [11:0]         recip_r;
  logic [2:0]          recip_t;

  jd_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .op_valid    (lane_merged.valid),
    .op_clear    (lane_merged.clear),
    .op_negate   (lane_merged.negate),
    .op_load     (lane_merged.load),
    .op_diag     (lane_merged.diag),
    .op_comb     (lane_merged.comb),
    .op_spread   (lane_merged.spread),
    .op_scale    (lane_merged.scale),
    .op_recip    (lane_merged.recip),
    .op_conj_a   (lane_merged.conj_a),
    .op_conj_b   (lane_merged.conj_b),
    .op_entry    (lane_merged.entry),
    .op_shift    (lane_merged.shift),
    .op_a        (lane_merged.a),
    .op_b        (lane_merged.b),
    .op_code     (lane_merged.code),
    .rd_valid    (lane_merged.rd_valid),
    .rd_loading  (lane_merged.rd_loading),
    .rd_entry    (lane_merged.rd_entry),
    .rd_shift    (lane_merged.rd_shift),
    .loading     (cfg_loading),
    .window      (window),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t),
    .res_acc     (lane_acc),
    .res_word    (lane_word),
    .diag        (lane_diag)
  );

  jd_window u_window (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .shift      (window_merged.shift),
    .shift_word (window_merged.shift_word),
    .swap       (window_merged.swap),
    .load_valid (window_merged.load_valid),
    .load_index (window_merged.load_index),
    .load_word  (window_merged.load_word),
    .window     (window)
  );

  jd_rsqrt #(
    .LANES (LANES)
  ) u_rsqrt (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .req_valid   (rsqrt_merged.valid),
    .req_lane    (rsqrt_merged.lane),
    .lane_diag   (lane_diag),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t)
  );

  // compute units
  logic       cov_est_take;
  logic       whiten_est_take;
  logic [3:0] exponent;
  logic [4:0] pivot_scale;
  logic       fill_req;
  logic       fill_first;
  logic       fill_done;

  assign est_take = cov_est_take | whiten_est_take;

  // fields a unit leaves out of its lane bundle stay zero
  assign lane_req[SRC_WHITEN].negate = '0;
  assign lane_req[SRC_WHITEN].load = '0;
  assign lane_req[SRC_WHITEN].diag = '0;
  assign lane_req[SRC_WHITEN].comb = '0;
  assign lane_req[SRC_WHITEN].spread = '0;
  assign lane_req[SRC_WHITEN].scale = '0;
  assign lane_req[SRC_WHITEN].recip = '0;
  assign lane_req[SRC_WHITEN].conj_a = '0;
  assign lane_req[SRC_WHITEN].conj_b = '0;
  assign lane_req[SRC_WHITEN].shift = '0;
  assign lane_req[SRC_WHITEN].code = '0;
  assign lane_req[SRC_WHITEN].rd_loading = '0;
  assign lane_req[SRC_COV].comb = '0;
  assign lane_req[SRC_COV].spread = '0;
  assign lane_req[SRC_COV].conj_a = '0;
  assign lane_req[SRC_COV].code = '0;
  assign lane_req[SRC_COV].rd_loading = '0;
  assign lane_req[SRC_SYSMAT].negate = '0;
  assign lane_req[SRC_SYSMAT].load = '0;
  assign lane_req[SRC_SYSMAT].diag = '0;
  assign lane_req[SRC_SYSMAT].scale = '0;
  assign lane_req[SRC_SYSMAT].recip = '0;
  assign lane_req[SRC_SYSMAT].conj_a = '0;
  assign lane_req[SRC_SYSMAT].a = '0;
  assign lane_req[SRC_BCHOL].comb = '0;
  assign lane_req[SRC_BCHOL].spread = '0;
  assign lane_req[SRC_BCHOL].code = '0;
  assign lane_req[SRC_BCHOL].rd_loading = '0;

  assign window_req[SRC_COV] = '0;
  assign window_req[SRC_WHITEN] = '0;
  assign window_req[SRC_BCHOL] = '0;
  assign rsqrt_req[SRC_WHITEN] = '0;
  assign rsqrt_req[SRC_SYSMAT] = '0;

  jd_cov_unit #(
    .LANES (LANES)
  ) u_cov_unit (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .resload_go   (resload_go),
    .resload_done (resload_done),
    .cov_go       (cov_go),
    .cov_done     (cov_done),
    .est_valid    (est_beat_valid),
    .est_data     (est_beat_data),
    .est_take     (cov_est_take),
    .res_en       (ram_req[RAM_RES][SRC_COV].en),
    .res_we       (ram_req[RAM_RES][SRC_COV].we),
    .res_addr     (ram_req[RAM_RES][SRC_COV].addr),
    .res_wdata    (ram_req[RAM_RES][SRC_COV].wdata),
    .cov_en       (ram_req[RAM_COV][SRC_COV].en),
    .cov_we       (ram_req[RAM_COV][SRC_COV].we),
    .cov_addr     (ram_req[RAM_COV][SRC_COV].addr),
    .cov_wdata    (ram_req[RAM_COV][SRC_COV].wdata),
    .cov_rdata    (ram_rdata[RAM_COV]),
    .op_valid     (lane_req[SRC_COV].valid),
    .op_clear     (lane_req[SRC_COV].clear),
    .op_negate    (lane_req[SRC_COV].negate),
    .op_load      (lane_req[SRC_COV].load),
    .op_diag      (lane_req[SRC_COV].diag),
    .op_scale     (lane_req[SRC_COV].scale),
    .op_recip     (lane_req[SRC_COV].recip),
    .op_conj_b    (lane_req[SRC_COV].conj_b),
    .op_entry     (lane_req[SRC_COV].entry),
    .op_shift     (lane_req[SRC_COV].shift),
    .op_a         (lane_req[SRC_COV].a),
    .op_b         (lane_req[SRC_COV].b),
    .rd_valid     (lane_req[SRC_COV].rd_valid),
    .rd_entry     (lane_req[SRC_COV].rd_entry),
    .rd_shift     (lane_req[SRC_COV].rd_shift),
    .lane_acc     (lane_acc),
    .lane_word    (lane_word),
    .rsqrt_valid  (rsqrt_req[SRC_COV].valid),
    .rsqrt_lane   (rsqrt_req[SRC_COV].lane),
    .recip_valid  (recip_valid),
    .recip_r      (recip_r),
    .recip_t      (recip_t),
    .exponent     (exponent)
  );

  jd_whiten_unit #(
    .LANES (LANES)
  ) u_whiten (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .chan_go    (chan_go),
    .chan_done  (chan_done),
    .cfg_users  (cfg_users),
    .exponent   (exponent),
    .fill_req   (fill_req),
    .fill_first (fill_first),
    .fill_done  (fill_done),
    .est_valid  (est_beat_valid),
    .est_data   (est_beat_data),
    .est_take   (whiten_est_take),
    .smp_valid  (smp_beat_valid),
    .smp_data   (smp_beat_data),
    .smp_take   (smp_take),
    .cov_en     (ram_req[RAM_COV][SRC_WHITEN].en),
    .cov_addr   (ram_req[RAM_COV][SRC_WHITEN].addr),
    .cov_rdata  (ram_rdata[RAM_COV]),
    .bank_en    ({ram_req[RAM_CHAN3][SRC_WHITEN].en, ram_req[RAM_CHAN2][SRC_WHITEN].en,
                  ram_req[RAM_CHAN1][SRC_WHITEN].en, ram_req[RAM_CHAN0][SRC_WHITEN].en}),
    .bank_we    ({ram_req[RAM_CHAN3][SRC_WHITEN].we, ram_req[RAM_CHAN2][SRC_WHITEN].we,
                  ram_req[RAM_CHAN1][SRC_WHITEN].we, ram_req[RAM_CHAN0][SRC_WHITEN].we}),
    .bank_addr  ({ram_req[RAM_CHAN3][SRC_WHITEN].addr, ram_req[RAM_CHAN2][SRC_WHITEN].addr,
                  ram_req[RAM_CHAN1][SRC_WHITEN].addr, ram_req[RAM_CHAN0][SRC_WHITEN].addr}),
    .bank_wdata ({ram_req[RAM_CHAN3][SRC_WHITEN].wdata, ram_req[RAM_CHAN2][SRC_WHITEN].wdata,
                  ram_req[RAM_CHAN1][SRC_WHITEN].wdata, ram_req[RAM_CHAN0][SRC_WHITEN].wdata}),
    .res_en     (ram_req[RAM_RES][SRC_WHITEN].en),
    .res_we     (ram_req[RAM_RES][SRC_WHITEN].we),
    .res_addr   (ram_req[RAM_RES][SRC_WHITEN].addr),
    .res_wdata  (ram_req[RAM_RES][SRC_WHITEN].wdata),
    .op_valid   (lane_req[SRC_WHITEN].valid),
    .op_clear   (lane_req[SRC_WHITEN].clear),
    .op_entry   (lane_req[SRC_WHITEN].entry),
    .op_a       (lane_req[SRC_WHITEN].a),
    .op_b       (lane_req[SRC_WHITEN].b),
    .rd_valid   (lane_req[SRC_WHITEN].rd_valid),
    .rd_entry   (lane_req[SRC_WHITEN].rd_entry),
    .rd_shift   (lane_req[SRC_WHITEN].rd_shift),
    .lane_word  (lane_word)
  );

  // the whitening unit only reads u_cov
  assign ram_req[RAM_COV][SRC_WHITEN].we = 1'b0;
  assign ram_req[RAM_COV][SRC_WHITEN].wdata = '0;

  jd_sysmat_unit #(
    .LANES (LANES)
  ) u_sysmat (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .corr_go        (corr_go),
    .corr_done      (corr_done),
    .mf_go          (mf_go),
    .mf_done        (mf_done),
    .cfg_users      (cfg_users),
    .cfg_codes      (cfg_codes),
    .pivot_scale    (pivot_scale),
    .fill_req       (fill_req),
    .fill_first     (fill_first),
    .fill_done      (fill_done),
    .chan_req       ({ram_req[RAM_CHAN3][SRC_SYSMAT], ram_req[RAM_CHAN2][SRC_SYSMAT],
                      ram_req[RAM_CHAN1][SRC_SYSMAT], ram_req[RAM_CHAN0][SRC_SYSMAT]}),
    .chan_rdata     ({ram_rdata[RAM_CHAN3], ram_rdata[RAM_CHAN2], ram_rdata[RAM_CHAN1], ram_rdata[RAM_CHAN0]}),
    .res_req        (ram_req[RAM_RES][SRC_SYSMAT]),
    .res_rdata      (ram_rdata[RAM_RES]),
    .corr_req       (ram_req[RAM_CORR][SRC_SYSMAT]),
    .mf_req         (ram_req[RAM_MF][SRC_SYSMAT]),
    .op_valid       (lane_req[SRC_SYSMAT].valid),
    .op_clear       (lane_req[SRC_SYSMAT].clear),
    .op_comb        (lane_req[SRC_SYSMAT].comb),
    .op_spread      (lane_req[SRC_SYSMAT].spread),
    .op_conj_b      (lane_req[SRC_SYSMAT].conj_b),
    .op_entry       (lane_req[SRC_SYSMAT].entry),
    .op_shift       (lane_req[SRC_SYSMAT].shift),
    .op_b           (lane_req[SRC_SYSMAT].b),
    .op_code        (lane_req[SRC_SYSMAT].code),
    .rd_valid       (lane_req[SRC_SYSMAT].rd_valid),
    .rd_loading     (lane_req[SRC_SYSMAT].rd_loading),
    .rd_entry       (lane_req[SRC_SYSMAT].rd_entry),
    .rd_shift       (lane_req[SRC_SYSMAT].rd_shift),
    .res_word       (lane_word),
    .win_shift      (window_req[SRC_SYSMAT].shift),
    .win_shift_word (window_req[SRC_SYSMAT].shift_word),
    .win_swap       (window_req[SRC_SYSMAT].swap),
    .win_load_valid (window_req[SRC_SYSMAT].load_valid),
    .win_load_index (window_req[SRC_SYSMAT].load_index),
    .win_load_word  (window_req[SRC_SYSMAT].load_word)
  );

  jd_bchol_unit #(
    .LANES (LANES)
  ) u_bchol (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bfact_go    (bfact_go),
    .bfact_done  (bfact_done),
    .subst_go    (subst_go),
    .subst_done  (subst_done),
    .cfg_users   (cfg_users),
    .pivot_scale (pivot_scale),
    .corr_req    (ram_req[RAM_CORR][SRC_BCHOL]),
    .corr_rdata  (ram_rdata[RAM_CORR]),
    .fact_req    (ram_req[RAM_FACT][SRC_BCHOL]),
    .fact_rdata  (ram_rdata[RAM_FACT]),
    .cov_req     (ram_req[RAM_COV][SRC_BCHOL]),
    .cov_rdata   (ram_rdata[RAM_COV]),
    .mf_req      (ram_req[RAM_MF][SRC_BCHOL]),
    .mf_rdata    (ram_rdata[RAM_MF]),
    .res_req     (ram_req[RAM_RES][SRC_BCHOL]),
    .res_rdata   (ram_rdata[RAM_RES]),
    .op_valid    (lane_req[SRC_BCHOL].valid),
    .op_clear    (lane_req[SRC_BCHOL].clear),
    .op_negate   (lane_req[SRC_BCHOL].negate),
    .op_load     (lane_req[SRC_BCHOL].load),
    .op_diag     (lane_req[SRC_BCHOL].diag),
    .op_scale    (lane_req[SRC_BCHOL].scale),
    .op_recip    (lane_req[SRC_BCHOL].recip),
    .op_conj_a   (lane_req[SRC_BCHOL].conj_a),
    .op_conj_b   (lane_req[SRC_BCHOL].conj_b),
    .op_entry    (lane_req[SRC_BCHOL].entry),
    .op_shift    (lane_req[SRC_BCHOL].shift),
    .op_a        (lane_req[SRC_BCHOL].a),
    .op_b        (lane_req[SRC_BCHOL].b),
    .rd_valid    (lane_req[SRC_BCHOL].rd_valid),
    .rd_entry    (lane_req[SRC_BCHOL].rd_entry),
    .rd_shift    (lane_req[SRC_BCHOL].rd_shift),
    .res_word    (lane_word),
    .rsqrt_req   (rsqrt_req[SRC_BCHOL].valid),
    .rsqrt_lane  (rsqrt_req[SRC_BCHOL].lane),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t)
  );

  // output engine and symbol port
  logic        out_mf_en;
  logic [8:0]  out_mf_addr;
  logic        out_corr_en;
  logic [8:0]  out_corr_addr;
  logic        out_sym_en;
  logic        out_sym_we;
  logic [7:0]  out_sym_addr;
  logic [31:0] out_sym_wdata;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_slot_end;
  logic        word_pop;
  logic        port_busy;

  jd_out_engine u_out (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .go            (solved),
    .cfg_users     (cfg_users),
    .mf_en         (out_mf_en),
    .mf_addr       (out_mf_addr),
    .mf_rdata      (ram_rdata[RAM_MF]),
    .corr_en       (out_corr_en),
    .corr_addr     (out_corr_addr),
    .corr_rdata    (ram_rdata[RAM_CORR]),
    .sym_en        (out_sym_en),
    .sym_we        (out_sym_we),
    .sym_addr      (out_sym_addr),
    .sym_wdata     (out_sym_wdata),
    .sym_rdata     (ram_rdata[RAM_SYM]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_slot_end (word_slot_end),
    .word_pop      (word_pop),
    .port_busy     (port_busy),
    .mf_drained    (mf_drained),
    .corr_drained  (corr_drained),
    .drain         (drain)
  );

  assign ram_req[RAM_MF][SRC_OUT] = {out_mf_en, 1'b0, out_mf_addr, 32'd0};
  assign ram_req[RAM_CORR][SRC_OUT] = {out_corr_en, 1'b0, out_corr_addr, 32'd0};
  assign ram_req[RAM_SYM][SRC_OUT] = {out_sym_en, out_sym_we, 1'b0, out_sym_addr, out_sym_wdata};

  jd_stream_out u_sym_if (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_slot_end (word_slot_end),
    .word_pop      (word_pop),
    .sym_valid     (sym_valid),
    .sym_last      (sym_last),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .busy          (port_busy),
    .drained_event (drained_event)
  );

endmodule
