// Core-domain register file behind the APB bridge.
// Each access arrives as a one-cycle strobe and is answered in the same cycle with
// read data and an error flag. USERS, LOADING and the code table cannot be written
// while a slot runs, so the registers themselves serve as the slot's settings.
module jd_regfile
  import jd_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         busy,
  input  logic [3:0]   phase,
  input  logic         wait_smp,
  input  logic         wait_est,
  input  logic         drain,
  input  logic [31:0]  slot_cycles,
  input  logic         solved_event,
  input  logic         drained_event,
  input  logic         discard_event,
  input  logic         floor_event,
  input  logic [1:0]   framing_event,

  output logic         start,
  output logic [4:0]   cfg_users,
  output logic [15:0]  cfg_loading,
  output logic [511:0] cfg_codes,
  output logic         irq_core
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_USERS = 12'h00C;
  localparam logic [11:0] ADDR_LOADING = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_SLOT_CYCLES = 12'h01C;

  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 4'h0, 4'(LANES)};

  logic        running;
  logic        code_select;
  logic [3:0]  code_index;
  logic        write_ctrl;
  logic        write_users;
  logic        write_loading;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_code;
  logic        users_valid;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [7:0]  framing_count;
  logic [8:0]  framing_sum;
  logic [15:0] slot_count;

  // address decode
  assign running = busy | start;
  assign code_select = (reg_addr[11:6] == 6'b000100) & (reg_addr[1:0] == 2'b00);
  assign code_index = reg_addr[5:2];
  assign users_valid = (reg_wdata[4:0] != 5'd0) & (reg_wdata[4:0] <= 5'd16);

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    write_ctrl = 1'b0;
    write_users = 1'b0;
    write_loading = 1'b0;
    write_irq_status = 1'b0;
    write_irq_enable = 1'b0;
    write_code = 1'b0;

    if (code_select) begin
      reg_rdata = cfg_codes[32 * code_index +: 32];
      if (reg_write) begin
        reg_error = running;
        write_code = ~running;
      end
    end else begin
      case (reg_addr)
        ADDR_ID: begin
          reg_rdata = ID_VALUE;
          reg_error = reg_write;
        end
        ADDR_CTRL: begin
          if (reg_write & reg_wdata[0]) begin
            reg_error = running;
            write_ctrl = ~running;
          end
        end
        ADDR_STATUS: begin
          reg_rdata = {slot_count, framing_count, phase, wait_est, wait_smp, drain, busy};
          reg_error = reg_write;
        end
        ADDR_USERS: begin
          reg_rdata = {27'd0, cfg_users};
          if (reg_write) begin
            reg_error = running | ~users_valid;
            write_users = ~running & users_valid;
          end
        end
        ADDR_LOADING: begin
          reg_rdata = {16'd0, cfg_loading};
          if (reg_write) begin
            reg_error = running;
            write_loading = ~running;
          end
        end
        ADDR_IRQ_STATUS: begin
          reg_rdata = {27'd0, irq_status};
          write_irq_status = reg_write;
        end
        ADDR_IRQ_ENABLE: begin
          reg_rdata = {27'd0, irq_enable};
          write_irq_enable = reg_write;
        end
        ADDR_SLOT_CYCLES: begin
          reg_rdata = slot_cycles;
          reg_error = reg_write;
        end
        default: begin
          reg_error = 1'b1;
        end
      endcase
    end

    if (reg_error) begin
      reg_rdata = '0;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      cfg_users <= 5'd16;
      cfg_loading <= 16'd0;
      irq_enable <= 5'd0;
    end else begin
      start <= reg_valid & write_ctrl;
      if (reg_valid & write_users) begin
        cfg_users <= reg_wdata[4:0];
      end
      if (reg_valid & write_loading) begin
        cfg_loading <= reg_wdata[15:0];
      end
      if (reg_valid & write_irq_enable) begin
        irq_enable <= reg_wdata[4:0];
      end
    end
  end

  // code table
  // Each code word has its own clock gate, because the table is written a few
  // times a slot and would otherwise spend a feedback mux on every bit.
  for (genvar k = 0; k < MAX_USERS; k++) begin : g_code
    logic        code_clk;
    logic [31:0] code_word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_valid & write_code & (code_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_word <= 32'd0;
      end else begin
        code_word <= reg_wdata;
      end
    end

    assign cfg_codes[32 * k +: 32] = code_word;
  end

  // interrupt status
  // An event in the cycle of a write-one clear wins, so no event is lost.
  assign irq_set = {framing_event != 2'd0, floor_event, discard_event, drained_event, solved_event};
  assign irq_clear = (reg_valid & write_irq_status) ? reg_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // counters
  assign framing_sum = {1'b0, framing_count} + {7'd0, framing_event[1]} + {7'd0, framing_event[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 8'd0;
      slot_count <= 16'd0;
    end else begin
      framing_count <= framing_sum[8] ? 8'hFF : framing_sum[7:0];
      if (solved_event) begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

endmodule
