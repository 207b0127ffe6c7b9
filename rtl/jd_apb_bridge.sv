// APB slave in the pclk domain that forwards each access to the core register file.
// An access crosses by a four-phase request/acknowledge handshake with two-flop
// synchronizers both ways, while the address, data and read data wait in held
// registers without reset. A flag set by the core reset and released through pclk
// flops makes the slave end accesses with pslverr while the core is in reset.
module jd_apb_bridge (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_core
);

  // pclk side
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        core_up;
  logic        core_up_q;
  logic        pending;
  logic        request;
  logic        ack_seen;
  logic [1:0]  fresh;
  logic        begin_access;

  // core side
  logic        request_seen;
  logic [1:0]  core_state;
  logic [31:0] held_rdata;
  logic        held_error;

  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_ACCESS = 2'b01;
  localparam logic [1:0] CORE_ACK = 2'b10;

  // pin registers
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // core-in-reset flag
  jd_reset_sync u_core_flag (
    .clk        (pclk),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_up)
  );

  // The flag falls asynchronously, so one more flop keeps a metastable sample
  // away from the access logic.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= core_up;
    end
  end

  // An acknowledge left over from before an APB reset must fall before the next
  // request, so this synchronizer resets to one.
  jd_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (core_state[1]),
    .q     (ack_seen)
  );

  // A transfer begins at its setup cycle. Right after the APB reset a transfer
  // may already be in its access phase, because the master left reset two edges
  // earlier, so in that first cycle an access phase also begins one.
  assign begin_access = psel_q & ~pending & (~penable_q | fresh[1]);

  // held request
  always_ff @(posedge pclk) begin
    if (begin_access) begin
      held_write <= pwrite_q;
      held_addr <= paddr_q;
      held_wdata <= pwdata_q;
    end
  end

  // access control
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      fresh <= 2'b11;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      fresh <= {fresh[0], 1'b0};
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (~pending) begin
        if (begin_access & ~core_up_q) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (begin_access) begin
          pending <= 1'b1;
        end
      end else if (~core_up_q) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (~request & ~ack_seen) begin
        request <= 1'b1;
      end else if (request & ack_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= held_error;
        if (~held_write & ~held_error) begin
          apb_prdata <= held_rdata;
        end
      end
    end
  end

  // interrupt
  jd_sync2 u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (irq_core),
    .q     (irq)
  );

  // core side
  jd_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_ACK;
        end
        default: begin
          if (~request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) & request_seen) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  assign reg_valid = core_state[0];

  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
