// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 600;
  localparam int CYCLES = 900;
  localparam int MIN_COMPARED = 200;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic [31:0] pattern [CYCLES];
  logic [31:0] observed [CYCLES];
  int          expected_length [CHAINS];
  int          failures = 0;
  int unsigned seed = 1;

  conn_sched dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (1'b0),
    .link_rst_n     (1'b0),
    .reg_rst_n      (1'b0),
    .desc_in_valid  (1'b0),
    .desc_in_ready  (),
    .desc_in_data   (84'd0),
    .disp_valid     (),
    .disp_ready     (1'b0),
    .disp_data      (),
    .link_cmd_valid (),
    .link_cmd_data  (),
    .link_evt       (128'd0),
    .csr_req        (1'b0),
    .csr_write      (1'b0),
    .csr_addr       (16'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (),
    .csr_rdata      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run every shift clock at 100 MHz
  always #5 core_clk = ~core_clk;
  always #5 link_clk = ~link_clk;
  always #5 reg_clk = ~reg_clk;

  // Compare one chain's output with its input delayed by a given length
  function automatic bit returns_input(int chain, int length, bit invert);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the first cycle where a chain differs from its input at a given length
  function automatic int first_mismatch(int chain, int length, bit invert);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ invert)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  initial begin
    string name;
    string lengths;
    int    found;
    int    length_given;
    int    wrong;
    bit    invert;

    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift: pattern seed %0d", seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length_given)) begin
        $display("scan_shift: FAIL no expected length given for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length_given;
    end

    // Draw the pattern
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = $urandom(seed);
    end

    // Shift: sample before each rising edge, then drive the next input bit
    $display("scan_shift: shifting %0d cycles at 100 MHz with scan_en high", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush;
      end
    end

    // Find each chain's delay and polarity
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      invert = 1'b0;
      for (int length = 1; length <= CYCLES - MIN_COMPARED && found < 0; length++) begin
        if (returns_input(chain, length, 1'b0)) begin
          found = length;
        end else if (returns_input(chain, length, 1'b1)) begin
          found = length;
          invert = 1'b1;
        end
      end

      if (found < 0) begin
        wrong = first_mismatch(chain, expected_length[chain], 1'b0);
        $display("scan_shift: FAIL chain %2d does not shift: no delay up to %0d cycles returns its input, and at the flow's length %0d the first wrong bit is in cycle %0d (read %b)",
                 chain, CYCLES - MIN_COMPARED, expected_length[chain], wrong, observed[wrong][chain]);
        failures++;
      end else if (found > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %2d has %0d flops, over the limit of %0d", chain, found, MAX_LENGTH);
        failures++;
      end else if (found != expected_length[chain]) begin
        $display("scan_shift: FAIL chain %2d shifts through %0d flops, the flow stitched %0d", chain, found, expected_length[chain]);
        failures++;
      end else begin
        $display("scan_shift: chain %2d length %3d %s", chain, found, invert ? "inverted" : "true");
      end
      lengths = {lengths, $sformatf(" %0d", found)};
    end

    if (failures == 0) begin
      $display("scan_shift: PASS 32 chains, lengths%s", lengths);
    end else begin
      $display("scan_shift: FAIL %0d of 32 chains", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #((CYCLES + 100) * 10);
    $display("scan_shift: FAIL watchdog expired");
    $finish;
  end

endmodule
