// Reset from unknown state testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.212;
  localparam real LINK_PERIOD = 6.666;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         desc_in_ready;
  logic         disp_valid;
  logic [83:0]  disp_data;
  logic         link_cmd_valid;
  logic [127:0] link_cmd_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [31:0]  scan_out;

  // Hold every input at its idle value
  conn_sched dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .reg_rst_n      (reg_rst_n),
    .desc_in_valid  (1'b0),
    .desc_in_ready  (desc_in_ready),
    .desc_in_data   (84'd0),
    .disp_valid     (disp_valid),
    .disp_ready     (1'b1),
    .disp_data      (disp_data),
    .link_cmd_valid (link_cmd_valid),
    .link_cmd_data  (link_cmd_data),
    .link_evt       (128'd0),
    .csr_req        (1'b0),
    .csr_write      (1'b0),
    .csr_addr       (16'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Run the clocks at their functional periods with unrelated phases
  initial begin
    #0.311;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.777;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #4.322;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Results
  real    run_ns = 8000.0;
  bit     checking = 1'b0;
  int     failures = 0;
  int     core_samples = 0;
  int     reg_samples = 0;
  int     dispatches = 0;
  int     commands = 0;
  real    ready_ns = -1.0;

  task automatic report_unknown(string name, string value);
    failures++;
    if (failures <= 20) begin
      $display("reset_x: FAIL %s is unknown at %0.3f ns (%s)", name, $realtime, value);
    end
  endtask

  // Check the core clock outputs at every core clock edge
  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(desc_in_ready)) begin
        report_unknown("desc_in_ready", $sformatf("%b", desc_in_ready));
      end
      if ($isunknown(disp_valid)) begin
        report_unknown("disp_valid", $sformatf("%b", disp_valid));
      end
      if ($isunknown(link_cmd_valid)) begin
        report_unknown("link_cmd_valid", $sformatf("%b", link_cmd_valid));
      end
      if (disp_valid === 1'b1) begin
        dispatches++;
        if ($isunknown(disp_data)) begin
          report_unknown("disp_data", $sformatf("%h", disp_data));
        end
      end
      if (link_cmd_valid === 1'b1) begin
        commands++;
        if ($isunknown(link_cmd_data)) begin
          report_unknown("link_cmd_data", $sformatf("%h", link_cmd_data));
        end
      end
      if (desc_in_ready === 1'b1 && ready_ns < 0.0) begin
        ready_ns = $realtime;
        $display("reset_x: desc_in_ready rose at %0.3f ns", ready_ns);
      end
    end
  end

  // Check the register port at every register clock edge
  always @(posedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(csr_ack)) begin
        report_unknown("csr_ack", $sformatf("%b", csr_ack));
      end
      if (csr_ack === 1'b1 && $isunknown(csr_rdata)) begin
        report_unknown("csr_rdata", $sformatf("%h", csr_rdata));
      end
    end
  end

  // Release each reset, one of them early on request
  string early = "";

  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    if ($value$plusargs("early_release=%s", early)) begin
      if (early != "core" && early != "link" && early != "reg") begin
        $display("reset_x: FAIL unknown reset name '%s'", early);
        $finish;
      end
      $display("reset_x: releasing %s reset before its clock's first edge", early);
    end
    $display("reset_x: all resets asserted for %0.1f ns, all flops start unknown", RESET_LENGTH);

    fork
      begin
        #(early == "core" ? CORE_PERIOD / 8.0 : RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        #(early == "link" ? LINK_PERIOD / 8.0 : RESET_LENGTH);
        link_rst_n = 1'b1;
      end
      begin
        #(early == "reg" ? REG_PERIOD / 8.0 : RESET_LENGTH);
        reg_rst_n = 1'b1;
      end
    join

    // Check from the end of the reset pulse
    checking = 1'b1;
    $display("reset_x: resets released at %0.1f ns, checking outputs until %0.1f ns", $realtime, RESET_LENGTH + run_ns);
    for (int step = 1; step <= 4; step++) begin
      #(run_ns / 4.0);
      $display("reset_x: %0.1f ns, %0d unknown samples so far", $realtime, failures);
      $fflush;
    end

    $display("reset_x: %0d core clock and %0d register clock samples, %0d dispatch and %0d command cycles",
             core_samples, reg_samples, dispatches, commands);
    if (ready_ns < 0.0) begin
      $display("reset_x: note desc_in_ready stayed low to the end");
    end
    if (failures == 0) begin
      $display("reset_x: PASS no control output unknown after reset");
    end else begin
      $display("reset_x: FAIL %0d unknown samples after reset", failures);
    end
    $finish;
  end

endmodule
