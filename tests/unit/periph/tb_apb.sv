// Bridge and register file test: map, refusals, interrupts and resets during transfers
`timescale 1ns/1ps
module tb_apb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;

  logic        busy = 1'b0;
  logic        solved_event = 1'b0;
  logic        drained_event = 1'b0;
  logic        discard_event = 1'b0;
  logic [1:0]  framing_event = 2'd0;
  logic        start;
  logic [4:0]  cfg_users;
  logic [15:0] cfg_loading;
  logic [511:0] cfg_codes;

  int errors = 0;
  int starts = 0;

  always #6.6665 clk = ~clk;
  always #10 pclk = ~pclk;

  jd_reset_sync u_rst_core (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_sync_n(rst_core_n));
  jd_reset_sync u_rst_apb (.clk(pclk), .rst_n(presetn), .scan_mode(1'b0), .rst_sync_n(rst_apb_n));

  jd_apb_bridge u_bridge (
    .pclk(pclk), .rst_apb_n(rst_apb_n), .rst_core_n(rst_core_n), .scan_mode(1'b0),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .clk(clk), .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_error(reg_error), .irq_core(irq_core)
  );

  jd_regfile #(.LANES(6)) u_regs (
    .clk(clk), .rst_n(rst_core_n), .scan_en(1'b0),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata), .reg_error(reg_error),
    .busy(busy), .phase(4'd5), .wait_smp(1'b0), .wait_est(1'b1), .drain(1'b1),
    .slot_cycles(32'h0001_2345),
    .solved_event(solved_event), .drained_event(drained_event), .discard_event(discard_event),
    .floor_event(1'b0), .framing_event(framing_event),
    .start(start), .cfg_users(cfg_users), .cfg_loading(cfg_loading), .cfg_codes(cfg_codes),
    .irq_core(irq_core)
  );

  always @(posedge clk) begin
    if (start && rst_core_n && $time > 50) begin
      starts++;
    end
  end

  // APB master
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_waits;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 40) begin
        $display("FAIL no pready after 40 cycles at addr %h (pending %b request %b ack %b up %b core %b psel_q %b)", addr, u_bridge.pending, u_bridge.request, u_bridge.ack_seen, u_bridge.core_up_q, u_bridge.core_state, u_bridge.psel_q);
        errors++;
        break;
      end
    end
    last_rdata = apb_prdata;
    last_error = apb_pslverr;
    last_waits = waits;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error);
    access(1'b0, addr, 32'd0);
    if (last_rdata !== value || last_error !== error) begin
      $display("FAIL read %h gave %h err %b, expected %h err %b", addr, last_rdata, last_error, value, error);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic error);
    access(1'b1, addr, data);
    if (last_error !== error || last_rdata !== 32'd0) begin
      $display("FAIL write %h gave err %b rdata %h, expected err %b", addr, last_error, last_rdata, error);
      errors++;
    end
  endtask

  task automatic reset_both;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    #200;
  endtask

  // pulse one event in the core domain
  task automatic pulse(input int bit_index);
    @(posedge clk);
    #1;
    case (bit_index)
      0: solved_event = 1'b1;
      1: drained_event = 1'b1;
      2: discard_event = 1'b1;
      default: framing_event = 2'b01;
    endcase
    @(posedge clk);
    #1;
    solved_event = 1'b0;
    drained_event = 1'b0;
    discard_event = 1'b0;
    framing_event = 2'b00;
  endtask

  // set-wins check: fire an event in the cycle of the clear strobe
  logic race_armed = 1'b0;
  always @(negedge clk) begin
    if (race_armed & reg_valid & reg_write & (reg_addr == 12'h014)) begin
      solved_event = 1'b1;
      @(negedge clk);
      solved_event = 1'b0;
      race_armed = 1'b0;
    end
  end

  int max_waits = 0;
  int worst_irq = 0;

  initial begin
    reset_both();

    // map
    expect_read(12'h000, 32'h4A44_0106, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    expect_read(12'h008, {16'd0, 8'd0, 4'd5, 1'b1, 1'b0, 1'b1, 1'b0}, 1'b0);
    expect_read(12'h00C, 32'd16, 1'b0);
    expect_read(12'h010, 32'd0, 1'b0);
    expect_read(12'h014, 32'd0, 1'b0);
    expect_read(12'h018, 32'd0, 1'b0);
    expect_read(12'h01C, 32'h0001_2345, 1'b0);
    expect_read(12'h020, 32'd0, 1'b1);
    expect_read(12'h0FC, 32'd0, 1'b1);
    expect_read(12'h140, 32'd0, 1'b1);
    expect_read(12'h002, 32'd0, 1'b1);
    expect_read(12'h102, 32'd0, 1'b1);
    expect_write(12'h000, 32'h1, 1'b1);
    expect_write(12'h008, 32'h1, 1'b1);
    expect_write(12'h01C, 32'h1, 1'b1);
    expect_write(12'h024, 32'h1, 1'b1);

    // settings
    expect_write(12'h00C, 32'd5, 1'b0);
    expect_read(12'h00C, 32'd5, 1'b0);
    expect_write(12'h00C, 32'd0, 1'b1);
    expect_write(12'h00C, 32'd17, 1'b1);
    expect_read(12'h00C, 32'd5, 1'b0);
    expect_write(12'h00C, 32'd16, 1'b0);
    expect_write(12'h010, 32'hABCD_1234, 1'b0);
    expect_read(12'h010, 32'h0000_1234, 1'b0);
    for (int k = 0; k < 16; k++) begin
      expect_write(12'h100 + 12'(4 * k), 32'h1111_0000 * k + 32'(k), 1'b0);
    end
    for (int k = 0; k < 16; k++) begin
      expect_read(12'h100 + 12'(4 * k), 32'h1111_0000 * k + 32'(k), 1'b0);
    end
    if (cfg_codes[32 * 7 +: 32] !== 32'h7777_0007 || cfg_users !== 5'd16 || cfg_loading !== 16'h1234) begin
      $display("FAIL settings outputs");
      errors++;
    end

    // refusals while busy
    busy = 1'b1;
    expect_write(12'h00C, 32'd3, 1'b1);
    expect_write(12'h010, 32'd3, 1'b1);
    expect_write(12'h104, 32'd3, 1'b1);
    expect_write(12'h004, 32'd1, 1'b1);
    expect_read(12'h00C, 32'd16, 1'b0);
    expect_read(12'h104, 32'h1111_0001, 1'b0);
    expect_write(12'h018, 32'h1F, 1'b0);
    expect_read(12'h018, 32'h1F, 1'b0);
    busy = 1'b0;
    if (starts != 0) begin
      $display("FAIL start while busy");
      errors++;
    end
    expect_write(12'h004, 32'd0, 1'b0);
    expect_write(12'h004, 32'd1, 1'b0);
    #100;
    if (starts != 1) begin
      $display("FAIL start count %0d", starts);
      errors++;
    end

    // interrupt status, enable and irq
    expect_write(12'h018, 32'h0, 1'b0);
    for (int b = 0; b < 4; b++) begin
      int index;
      int waited;
      index = (b == 3) ? 4 : b;
      pulse(b);
      #200;
      expect_read(12'h014, 32'(1 << index), 1'b0);
      if (irq !== 1'b0) begin
        $display("FAIL irq without enable");
        errors++;
      end
      expect_write(12'h018, 32'(1 << index), 1'b0);
      waited = 0;
      while (irq !== 1'b1 && waited < 20) begin
        @(posedge pclk);
        waited++;
      end
      if (irq !== 1'b1) begin
        $display("FAIL irq for bit %0d", index);
        errors++;
      end
      expect_write(12'h014, 32'(1 << index), 1'b0);
      expect_read(12'h014, 32'd0, 1'b0);
      #100;
      if (irq !== 1'b0) begin
        $display("FAIL irq after clear for bit %0d", index);
        errors++;
      end
      expect_write(12'h018, 32'h0, 1'b0);
    end
    expect_write(12'h014, 32'h1F, 1'b0);

    // set wins over a clear in the same cycle
    pulse(0);
    #100;
    race_armed = 1'b1;
    expect_write(12'h014, 32'h1, 1'b0);
    expect_read(12'h014, 32'h1, 1'b0);
    if (race_armed) begin
      $display("FAIL race not exercised");
      errors++;
    end
    expect_write(12'h014, 32'h1, 1'b0);
    expect_read(12'h014, 32'h0, 1'b0);

    // framing count saturates
    for (int i = 0; i < 260; i++) begin
      @(posedge clk);
      #1;
      framing_event = 2'b11;
    end
    @(posedge clk);
    #1;
    framing_event = 2'b00;
    expect_read(12'h008, {16'd3, 8'hFF, 4'd5, 1'b1, 1'b0, 1'b1, 1'b0}, 1'b0);

    // wait states in normal operation
    for (int i = 0; i < 20; i++) begin
      access(1'b0, 12'h000, 32'd0);
      if (last_waits > max_waits) begin
        max_waits = last_waits;
      end
    end
    $display("most wait states seen: %0d", max_waits);

    // core reset in every phase of a write, at the minimum length
    for (int offset = 0; offset < 240; offset += 3) begin
      reset_both();
      fork
        access(1'b1, 12'h00C, 32'd7);
        begin
          #(offset);
          rst_n = 1'b0;
          #60;
          rst_n = 1'b1;
        end
      join
      if (last_error === 1'b0 && last_rdata !== 32'd0) begin
        $display("FAIL write during core reset returned data");
        errors++;
      end
      // first access right after the release, then wait for the flag to clear
      access(1'b0, 12'h000, 32'd0);
      if (!(last_error === 1'b1 && last_rdata === 32'd0) && !(last_error === 1'b0 && last_rdata === 32'h4A44_0106)) begin
        $display("FAIL first access after core reset at offset %0d", offset);
        errors++;
      end
      #200;
      access(1'b0, 12'h00C, 32'd0);
      if (last_error !== 1'b0 || !(last_rdata === 32'd16 || last_rdata === 32'd7)) begin
        $display("FAIL USERS after core reset at offset %0d: %h err %b", offset, last_rdata, last_error);
        errors++;
      end
      if (last_rdata === 32'd7) begin
        $display("FAIL write survived a core reset at offset %0d", offset);
        errors++;
      end
    end

    // APB reset in every phase of a write
    for (int offset = 0; offset < 240; offset += 3) begin
      reset_both();
      fork
        begin
          @(posedge pclk);
          #1;
          apb_psel = 1'b1;
          apb_pwrite = 1'b1;
          apb_paddr = 12'h010;
          apb_pwdata = 32'h55;
          @(posedge pclk);
          #1;
          apb_penable = 1'b1;
        end
        begin
          #(offset);
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #20;
          presetn = 1'b1;
        end
      join
      wait (presetn === 1'b1);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      access(1'b0, 12'h010, 32'd0);
      if (last_error !== 1'b0 || !(last_rdata === 32'd0 || last_rdata === 32'h55)) begin
        $display("FAIL first access after APB reset at offset %0d: %h err %b", offset, last_rdata, last_error);
        errors++;
      end
      expect_write(12'h010, 32'h66, 1'b0);
      expect_read(12'h010, 32'h66, 1'b0);
    end

    // an access while the core is held in reset ends at once
    rst_n = 1'b0;
    #100;
    access(1'b0, 12'h000, 32'd0);
    if (last_error !== 1'b1 || last_rdata !== 32'd0 || last_waits > 1) begin
      $display("FAIL access during core reset: err %b waits %0d", last_error, last_waits);
      errors++;
    end
    rst_n = 1'b1;
    #200;
    expect_read(12'h000, 32'h4A44_0106, 1'b0);

    if (errors == 0) begin
      $display("PASS tb_apb");
    end else begin
      $display("FAIL tb_apb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_apb watchdog");
    $finish;
  end

endmodule
