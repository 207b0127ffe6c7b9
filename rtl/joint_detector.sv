// Joint detector top level
module joint_detector
  import jd_pkg::*;
#(
  parameter int LANES = 6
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

  // scan chains are stitched in layout
  assign scan_out = '0;

  // memory request bundles
  // Each unit drives zeros while it does not own a memory, so the bundles of
  // one memory are simply ORed in front of its input flops.
  localparam logic [SOURCES-1:0] RAM_SOURCES [RAMS] = '{default: '0};

  ram_req_t [RAMS-1:0][SOURCES-1:0] ram_req;
  ram_req_t [RAMS-1:0]              ram_merged;
  logic     [RAMS-1:0][31:0]        ram_rdata;

  for (genvar m = 0; m < RAMS; m++) begin : g_ram_merge
    for (genvar s = 0; s < SOURCES; s++) begin : g_unused
      if (!RAM_SOURCES[m][s]) begin : g_tie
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

  // interfaces not yet connected
  assign smp_ready = 1'b0;
  assign est_ready = 1'b0;
  assign sym_valid = 1'b0;
  assign sym_last = 1'b0;
  assign sym_data = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign irq = 1'b0;

endmodule
