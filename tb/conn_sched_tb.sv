// Connection scheduler testbench

`timescale 1ns/1ps

module conn_sched_tb;

  import conn_sched_ref_pkg::*;
  import link_model_pkg::*;

  localparam real LINK_PERIOD = 6.666;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_MIN = 200.0;
  localparam int INIT_MIN = 4000;
  localparam int CSR_TIMEOUT = 1000;
  localparam int SHORT_UNIT = 128;
  localparam int RESPONSE_UNITS = 3;
  // Cycles from the end of a wait to the command or OPEN that shows it. A command passes a request register,
  // two fan-in levels and the output register, and an OPEN follows a release, a pick and about ten cycles from
  // grant to OPEN.
  localparam int COMMAND_ALLOWANCE = 10;
  localparam int GRANT_ALLOWANCE = 32;

  // Clocks
  real core_period = 1.212;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.311;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Take the link clock period from the link model, which raises it only to overrun an event FIFO
  // A run can stretch one low phase by link_stretch to move the link clock against the core clock.
  real link_stretch = 0.0;

  initial begin
    #1.777;
    forever begin
      link_clk = 1'b1;
      #(link.period / 2.0);
      link_clk = 1'b0;
      #(link.period / 2.0 + link_stretch);
      link_stretch = 0.0;
    end
  end

  // Run the register clock fast only while many targets are set up
  // A power run keeps the signed-off period with +setup_reg_period_ns=20.
  real reg_period = REG_PERIOD;
  real setup_reg_period = 2.53;

  initial
    void'($value$plusargs("setup_reg_period_ns=%f", setup_reg_period));

  initial begin
    #4.322;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Design ports
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic desc_in_valid = 1'b0;
  logic desc_in_ready;
  logic [83:0] desc_in_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [83:0] disp_data;
  logic link_cmd_valid;
  logic [127:0] link_cmd_data;
  logic [127:0] link_evt = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  conn_sched dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .reg_rst_n(reg_rst_n),
    .desc_in_valid(desc_in_valid),
    .desc_in_ready(desc_in_ready),
    .desc_in_data(desc_in_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .link_cmd_valid(link_cmd_valid),
    .link_cmd_data(link_cmd_data),
    .link_evt(link_evt),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models
  conn_sched_model model = new();
  link_layer link = new();

  // Reset bookkeeping
  longint core_cycle = 0;
  longint link_cycle = 0;
  longint reg_cycle = 0;
  longint core_assert_cycle = 0;
  longint scan_cycle = -10;
  longint core_release_cycle = 0;
  longint core_release_link_cycle = 0;
  realtime core_assert_time = 0.0;
  bit core_init_done = 1'b0;
  longint init_done_cycle = 0;
  longint link_assert_cycle = 0;
  longint link_assert_link_cycle = -10;
  longint link_release_cycle = 0;
  longint reg_assert_cycle = 0;
  longint reg_release_cycle = 0;

  // Stimulus controls
  string test_name = "workload";
  int seed = 1;
  logic [83:0] source[$];
  int serial = 0;
  int offer_percent = 100;
  int disp_ready_percent = 100;
  bit [3:0] target_mask[TARGETS];
  bit target_used[TARGETS];
  bit tstate_written[TARGETS];
  bit [7:0] first_event = 8'h00;
  bit [15:0] first_event_phys = '0;
  bit [7:0] core_first_event = 8'h00;

  // Measurement
  bit measure_enq = 1'b0;
  longint enq_offered = 0;
  longint enq_taken = 0;
  bit record_opens = 1'b0;
  longint open_times[4][$];
  int open_targets[4][$];
  int open_phys[4][$];
  int watch_target = -1;
  longint watch_times[$];
  bit measure_a2d = 1'b0;
  longint a2d_start[PHYS];
  int a2d_max = -1;
  int a2d_count = 0;
  int csr_out_low = 0;
  int csr_out_high = 0;
  bit csr_busy = 1'b0;
  int csr_lost = 0;
  longint frames_seen = 0;
  longint ready_low_cycles = 0;
  bit last_ack = 1'b0;
  int trace_phy = -1;
  longint last_enq_cycle = 0;
  int enq_stalls = 0;
  bit garbage_events = 1'b0;
  longint garbage_start = 0;
  longint phy_sent[PHYS];
  int lost_events = 0;
  bit record_rejects = 1'b0;
  longint reject_times[PHYS][$];
  bit watch_own = 1'b0;
  int own_targets[4][$];
  longint own_short[4][$];

  // Descriptor transfers, dispatched frames and event deliveries seen by the race run
  longint last_accept_cycle = 0;
  typedef struct {
    longint cycle;
    int target;
    int phy;
    bit [4:0] status;
    bit [63:0] descriptor;
  } frame_out_t;
  bit log_dispatch = 1'b0;
  frame_out_t dispatch_log[$];
  longint down_delivery[PHYS];
  longint up_delivery[PHYS];

  // Commands of each phy, as they leave on the bus
  typedef struct {
    longint cycle;
    bit [1:0] opcode;
    int target;
  } command_t;
  command_t command_log[PHYS][$];

  // Input values for the next clock edge, driven on the falling edge before it
  logic desc_valid_next = 1'b0;
  logic [83:0] desc_data_next = '0;
  logic disp_ready_next = 1'b0;
  logic [127:0] link_evt_next = '0;
  bit [PHYS-1:0] evt_lost_next = '0;
  bit [PHYS-1:0] evt_lost = '0;

  function automatic void error(string message);
    model.fail(message);
  endfunction

  // Descriptor helpers
  function automatic void add_frame(int t, bit close_after = 1'b0, bit hold = 1'b0);
    bit [2:0] protocol;
    if (!tstate_written[t])
      error($sformatf("frame offered for target %0d, whose TSTATE_A was never written", t));
    protocol = 3'($urandom_range(2, 0));
    serial++;
    source.push_back(make_desc(t, target_mask[t], protocol, close_after, hold, serial, 10'($urandom)));
    target_used[t] = 1'b1;
  endfunction

  function automatic void add_frames(int t, int count, bit close_after = 1'b0, bit hold = 1'b0);
    for (int i = 0; i < count; i++)
      add_frame(t, close_after, hold);
  endfunction

  // Core clock monitor and drivers
  always @(posedge core_clk) begin
    int t;
    int p;
    core_cycle++;

    // Check that nothing moves while the core is in reset
    // Scan shift moves every flop of a netlist, reset or not, so skip shift and the cycles that clear it.
    if (scan_en)
      scan_cycle = core_cycle;
    if (!core_rst_n && core_cycle > core_assert_cycle + 3 && core_cycle > scan_cycle + 3) begin
      if (desc_in_ready)
        error("desc_in_ready high while the core is in reset");
      if (disp_valid)
        error("disp_valid high while the core is in reset");
      if (link_cmd_valid)
        error("link_cmd_valid high while the core is in reset");
    end
    if (core_rst_n && !core_init_done) begin
      if (disp_valid)
        error("disp_valid high during initialization");
      if (link_cmd_valid && core_cycle < core_release_cycle + INIT_MIN)
        error("command during initialization");
      if (desc_in_ready) begin
        if (core_cycle < core_release_cycle + INIT_MIN)
          error($sformatf("desc_in_ready high %0d cycles after the core reset, before initialization can end",
                          core_cycle - core_release_cycle));
        core_init_done = 1'b1;
        init_done_cycle = core_cycle;
        $display("[%0d] initialization done after %0d core cycles", core_cycle, core_cycle - core_release_cycle);
      end
    end
    if (core_rst_n && core_init_done) begin
      if ($isunknown({desc_in_ready, disp_valid, link_cmd_valid}))
        error("unknown value on a valid or ready output");
      if (disp_valid && $isunknown(disp_data))
        error("unknown value on disp_data");
      if (link_cmd_valid && $isunknown(link_cmd_data))
        error("unknown value on link_cmd_data");
    end

    // Count the input rate
    if (measure_enq && desc_in_valid && core_rst_n && core_init_done && model.outstanding < POOL_DEPTH - 64) begin
      enq_offered++;
      if (desc_in_ready) begin
        enq_taken++;
        if (core_cycle - last_enq_cycle > 2 && last_enq_cycle > 0)
          enq_stalls++;
        last_enq_cycle = core_cycle;
      end
    end
    if (core_rst_n && core_init_done && !desc_in_ready && model.outstanding >= POOL_DEPTH - 8)
      ready_low_cycles++;

    // Descriptor input
    if (desc_in_valid && desc_in_ready) begin
      if (!core_rst_n) begin
        if (core_cycle > core_assert_cycle + 3)
          error("descriptor accepted during core reset");
      end else begin
        model.accept(desc_in_data, core_cycle);
        last_accept_cycle = core_cycle;
      end
    end

    // Dispatch bus
    if (disp_valid && disp_ready && core_rst_n) begin
      t = disp_data[74:64];
      p = disp_data[78:75];
      frames_seen++;
      if (t == watch_target)
        watch_times.push_back(core_cycle);
      if (a2d_start[p] > 0 && disp_data[83:79] == 5'b0) begin
        if (measure_a2d) begin
          a2d_count++;
          if (int'(core_cycle - a2d_start[p]) > a2d_max)
            a2d_max = int'(core_cycle - a2d_start[p]);
          $display("[%0d] accept to dispatch on phy %0d: %0d core cycles", core_cycle, p, core_cycle - a2d_start[p]);
        end
        a2d_start[p] = 0;
      end
      if (disp_data[83:79] == 5'b0)
        phy_sent[p]++;

      // Check a sent frame against the target of the link layer's connection, named by the OPEN's tag
      if (disp_data[83:79] == 5'b0 && link.connection[p] >= 0 && link.connection[p] != t)
        error($sformatf("frame of target %0d sent on phy %0d over the connection that the link layer opened for target %0d",
                        t, p, link.connection[p]));
      if (p == trace_phy)
        $display("[%0d] trace: phy %0d frame %h of target %0d status %h", core_cycle, p, disp_data[63:0], t,
                 disp_data[83:79]);
      model.dispatch(disp_data, core_cycle);
      if (log_dispatch)
        dispatch_log.push_back('{core_cycle, t, p, disp_data[83:79], disp_data[63:0]});
    end

    // Command bus
    if (link_cmd_valid && core_rst_n) begin
      if ($onehot(link_cmd_data[125:110]) && $clog2(link_cmd_data[125:110]) == trace_phy)
        $display("[%0d] trace: command %b target %0d on phy %0d", core_cycle, link_cmd_data[109:108],
                 link_cmd_data[107:97], trace_phy);
      model.command(link_cmd_data, core_cycle);
      if (link_rst_n)
        link.command(link_cmd_data);
      if (link_cmd_data[109:108] == CMD_OPEN && record_opens) begin
        open_times[link_cmd_data[127:126]].push_back(core_cycle);
        open_targets[link_cmd_data[127:126]].push_back(int'(link_cmd_data[107:97]));
        open_phys[link_cmd_data[127:126]].push_back($clog2(link_cmd_data[125:110]));
      end
      if ($onehot(link_cmd_data[125:110])) begin
        p = $clog2(link_cmd_data[125:110]);
        a2d_start[p] = 0;
        command_log[p].push_back('{core_cycle, link_cmd_data[109:108], int'(link_cmd_data[107:97])});
      end
    end

    // Register access window
    if (model.outstanding < csr_out_low)
      csr_out_low = model.outstanding;
    if (model.outstanding > csr_out_high)
      csr_out_high = model.outstanding;

    model.tick(core_cycle);

    // Drive the next descriptor
    if (desc_in_valid && desc_in_ready)
      void'(source.pop_front());
    if (!(desc_in_valid && !desc_in_ready)) begin
      if (source.size() > 0 && $urandom_range(99, 0) < offer_percent) begin
        desc_valid_next = 1'b1;
        desc_data_next = source[0];
      end else begin
        desc_valid_next = 1'b0;
        desc_data_next = {20'($urandom), $urandom, $urandom};
      end
    end
    disp_ready_next = ($urandom_range(99, 0) < disp_ready_percent);
  end

  // Drive the core inputs on the falling edge, away from the edge that samples them.
  // A netlist clocks its flops a delta after core_clk, so a drive on the rising edge would reach it a cycle early.
  always @(negedge core_clk) begin
    desc_in_valid <= desc_valid_next;
    desc_in_data <= desc_data_next;
    disp_ready <= disp_ready_next;
  end

  // Link clock: sample events and drive the link layer model
  always @(posedge link_clk) begin
    logic [127:0] events;
    bit [7:0] code;
    bit core_quiet;
    link_cycle++;
    core_quiet = !core_rst_n || link_cycle <= core_release_link_cycle + 6;
    for (int p = 0; p < PHYS; p++) begin
      code = link_evt[8 * p +: 8];
      // Keep an event that the link model sent into a full FIFO away from the reference model
      if (code != 8'h00 && evt_lost[p]) begin
        lost_events++;
        $display("[%0d] event %h on phy %0d meets a full FIFO and is dropped", core_cycle, code, p);
      end else if (code != 8'h00 && (link_rst_n || link_cycle == link_assert_link_cycle + 1)
                   && link_cycle >= link_release_cycle + 3 && !core_quiet) begin
        if (p == trace_phy)
          $display("[%0d] trace: event %h on phy %0d, delivered at %0d", core_cycle, code, p, core_cycle + 3);
        model.sample_event(p, code, core_cycle);
        if (code[7:4] == 4'h6 && !code[0])
          down_delivery[p] = core_cycle + 3;
        if (code[7:4] == 4'h6 && code[0])
          up_delivery[p] = core_cycle + 3;
        if (code == 8'h10)
          a2d_start[p] = core_cycle + 3;
        if (record_rejects && code[7:4] == 4'h2)
          reject_times[p].push_back(core_cycle);
      end
    end
    evt_lost_next = '0;
    if (garbage_events && link_cycle >= garbage_start) begin
      link_evt_next = (link_cycle % 2 == 0) ? {PHYS{8'h10}} : {PHYS{8'h30}};
    end else if (!link_rst_n) begin
      link_evt_next = '0;
    end else begin
      link.quiet = !core_rst_n || link_cycle < core_release_link_cycle + 6;
      events = link.step(link_cycle);
      if (link_cycle == link_release_cycle + 2) begin
        for (int p = 0; p < PHYS; p++)
          if (first_event_phys[p])
            events[8 * p +: 8] = first_event;
      end
      if (core_rst_n && link_cycle == core_release_link_cycle + 1 && core_first_event != 8'h00)
        events = {PHYS{core_first_event}};
      link_evt_next = events;
      evt_lost_next = link.lost;
    end
  end

  // Note the cycles in which a port has fewer than four own targets that it can be granted
  // The model sees a grant only at its OPEN, so up to three own targets may already be taken.
  always @(posedge core_clk) begin
    int count;
    bit held;
    if (watch_own) begin
      for (int q = 0; q < 4; q++) begin
        if (own_targets[q].size() == 0)
          continue;
        count = 0;
        foreach (own_targets[q][i]) begin
          held = 1'b0;
          for (int p = 0; p < PHYS; p++)
            if (model.holds(p, own_targets[q][i]))
              held = 1'b1;
          if (model.queued(own_targets[q][i]) > 0 && !model.in_backoff[own_targets[q][i]] && !held)
            count++;
        end
        if (count < 4)
          own_short[q].push_back(core_cycle);
      end
    end
  end

  // Drive the events on the falling edge of link_clk
  always @(negedge link_clk) begin
    link_evt <= link_evt_next;
    evt_lost <= evt_lost_next;
  end

  // Register clock: acknowledge checks
  // Scan shift moves every flop of a netlist, reset or not, so skip shift and the cycles that clear it.
  longint scan_reg_cycle = -10;
  always @(posedge reg_clk) begin
    reg_cycle++;
    if (scan_en)
      scan_reg_cycle = reg_cycle;
    if (!reg_rst_n && reg_cycle > reg_assert_cycle + 3 && reg_cycle > scan_reg_cycle + 3 && csr_ack)
      error("csr_ack high while the register port is in reset");
    if (csr_ack && !last_ack && $realtime > core_assert_time + 4.0 * REG_PERIOD
        && reg_cycle > scan_reg_cycle + 3) begin
      if (!core_rst_n)
        error("csr_ack rose while the core is in reset");
      else if (!core_init_done)
        error("csr_ack rose during initialization");
    end
    last_ack = csr_ack;
    if (reg_rst_n && core_init_done && $isunknown(csr_ack))
      error("unknown value on csr_ack");
  end

  // Run the body of each long task as the one branch of a fork, so that Verilator compiles it as a coroutine
  // of its own. Inlined at every call into one coroutine for the whole run, these tasks took g++ about an hour
  // at -O1.

  // Register access
  task automatic csr_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done, input bit quiet = 1'b0);
    int waited;
    fork
      begin
        while (csr_busy)
          @(posedge reg_clk);
        csr_busy = 1'b1;
        while (!reg_rst_n)
          @(posedge reg_clk);

        // Drive and sample the port on the falling edge of reg_clk
        @(negedge reg_clk);
        csr_req <= 1'b1;
        csr_write <= write;
        csr_addr <= address;
        csr_wdata <= wdata;
        csr_out_low = model.outstanding;
        csr_out_high = model.outstanding;
        model.sas_access = address[15:12] == 4'h2;
        done = 1'b0;
        rdata = '0;
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (!reg_rst_n)
            break;
          if (csr_ack) begin
            done = 1'b1;
            rdata = csr_rdata;
            break;
          end
          waited++;
          if (waited > CSR_TIMEOUT) begin
            error($sformatf("no acknowledge for register %s at %h within %0d reg_clk cycles",
                            write ? "write" : "read", address, CSR_TIMEOUT));
            break;
          end
        end
        csr_req <= 1'b0;
        model.sas_access = 1'b0;
        csr_write <= 1'b0;
        csr_addr <= 16'($urandom);
        csr_wdata <= $urandom;
        if (done) begin
          if ($isunknown(rdata) && !write)
            error($sformatf("unknown read data from %h", address));
          if (write && address[15:12] == 4'h1 && !address[0])
            tstate_written[address[11:1]] = 1'b1;
          if (write)
            model.reg_write(address, wdata);
          else
            model.reg_read(address, rdata, csr_out_low, csr_out_high, quiet);
          waited = 0;
          forever begin
            @(negedge reg_clk);
            if (!csr_ack || !reg_rst_n)
              break;
            waited++;
            if (waited > 100) begin
              error($sformatf("csr_ack stays high after csr_req fell (address %h)", address));
              break;
            end
          end
        end else begin
          csr_lost++;
        end
        csr_busy = 1'b0;
      end
    join
  endtask

  task automatic csr_write_reg(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    csr_access(1'b1, address, data, unused, done);
  endtask

  task automatic csr_read_reg(input bit [15:0] address, output bit [31:0] data, input bit quiet = 1'b0);
    bit done;
    csr_access(1'b0, address, 32'h0, data, done, quiet);
  endtask

  task automatic csr_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    csr_read_reg(address, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic write_target(input int t, input bit [63:0] sas, input bit [15:0] awt, input bit [7:0] pbc,
                              input bit [3:0] rate, input bit failed);
    csr_write_reg(REG_SAS + 16'(2 * t), sas[31:0]);
    csr_write_reg(REG_SAS + 16'(2 * t + 1), sas[63:32]);
    csr_write_reg(REG_TSTATE + 16'(2 * t), {3'b0, failed, rate, pbc, awt});
  endtask

  // Switch the register clock for long runs of setup writes
  task automatic fast_register_clock();
    @(posedge reg_clk);
    reg_period = setup_reg_period;
  endtask

  task automatic normal_register_clock();
    @(posedge reg_clk);
    reg_period = REG_PERIOD;
    @(posedge reg_clk);
  endtask

  // Clear the failed bit and set a rate for targets that must open
  task automatic prepare_list(input int targets[$]);
    fast_register_clock();
    foreach (targets[i])
      csr_write_reg(REG_TSTATE + 16'(2 * targets[i]), {4'b0, 4'(5 + targets[i] % 11), 24'h0});
    normal_register_clock();
  endtask

  task automatic prepare_targets(input int first, input int count, input int stride);
    int targets[$];
    for (int i = 0; i < count; i++)
      targets.push_back(first + i * stride);
    prepare_list(targets);
  endtask

  task automatic prepare_target(input int t);
    prepare_targets(t, 1, 1);
  endtask

  // Prepare the listed targets whose TSTATE_A was never written
  task automatic prepare_unwritten(input int targets[$]);
    int fresh[$];
    bit listed[TARGETS];
    for (int t = 0; t < TARGETS; t++)
      listed[t] = 1'b0;
    foreach (targets[i])
      if (!tstate_written[targets[i]] && !listed[targets[i]]) begin
        fresh.push_back(targets[i]);
        listed[targets[i]] = 1'b1;
      end
    if (fresh.size() == 0)
      return;
    $display("[%0d] writing TSTATE_A of %0d targets", core_cycle, fresh.size());
    prepare_list(fresh);
    $display("[%0d] %0d targets prepared", core_cycle, fresh.size());
  endtask

  // Waiting helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_source_empty(input int limit);
    longint start;
    start = core_cycle;
    while (source.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("%0d descriptors still not accepted after %0d cycles", source.size(), limit));
        return;
      end
    end
  endtask

  // Learn the sweep pass from the expiry of fresh RETRY rejects
  task automatic probe_sweep();
    bit [31:0] data;
    longint start;
    fork
      begin
        prepare_targets(2040, 3, 1);
        for (int i = 0; i < 3; i++) begin
          link.dead[2040 + i] = REJ_RETRY;
          target_mask[2040 + i] = 4'b1111;
          add_frame(2040 + i);
          start = core_cycle;
          while (!model.in_backoff[2040 + i] && core_cycle - start < 2000)
            @(posedge core_clk);
          link.dead.delete(2040 + i);
          csr_read_reg(REG_TSTATE + 16'(2 * (2040 + i) + 1), data);
          $display("  [%0d] probe target %0d: TSTATE_B %h, expiry %0d", core_cycle, 2040 + i, data, data[5:1]);
          wait_core(3000);
        end
      end
    join
  endtask

  task automatic wait_drained(input int limit, input string what);
    longint start;
    int t;
    bit [31:0] data;
    start = core_cycle;
    while (source.size() > 0 || model.outstanding > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        t = model.oldest_frame_target();
        error($sformatf("%s: %0d frames still queued after %0d cycles, oldest of target %0d (%0d queued, backoff %0b)",
                        what, model.outstanding, limit, t, t >= 0 ? model.queued(t) : 0,
                        t >= 0 ? model.in_backoff[t] : 1'b0));
        for (int p = 0; p < PHYS; p++)
          $display("  phy %0d: %s target %0d ready %0b", p, model.state[p].name(), model.target[p], model.ready[p]);
        if (t >= 0 && model.in_backoff[t])
          probe_sweep();
        if (t >= 0) begin
          csr_read_reg(REG_TSTATE + 16'(2 * t), data);
          $display("  target %0d: TSTATE_A %h", t, data);
          csr_read_reg(REG_TSTATE + 16'(2 * t + 1), data);
          $display("  target %0d: TSTATE_B %h (in backoff %0b, expiry %0d, ports %b), last OPEN at %0d", t, data,
                   data[0], data[5:1], data[9:6], model.last_open_cycle[t]);
        end
        return;
      end
    end
    $display("[%0d] %s: drained in %0d cycles", core_cycle, what, core_cycle - start);
  endtask

  task automatic wait_idle(input int limit);
    longint start;
    start = core_cycle;
    while (!model.all_idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("phys not idle after %0d cycles", limit));
        for (int p = 0; p < PHYS; p++)
          $display("  phy %0d: %s target %0d", p, model.state[p].name(), model.target[p]);
        return;
      end
    end
    wait_core(20);
  endtask

  task automatic wait_ready(input bit [15:0] phys, input int limit);
    longint start;
    bit all;
    start = core_cycle;
    forever begin
      all = 1'b1;
      for (int p = 0; p < PHYS; p++)
        if (phys[p] && !(model.ready[p] && model.state[p] != PHY_NEED_CANCEL && model.state[p] != PHY_CANCEL_WAIT
                         && model.state[p] != PHY_LINK_RESET))
          all = 1'b0;
      if (all)
        break;
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("phys %b not ready after %0d cycles", phys, limit));
        for (int p = 0; p < PHYS; p++)
          $display("  phy %0d: %s ready %0b", p, model.state[p].name(), model.ready[p]);
        return;
      end
    end
  endtask

  task automatic wait_init(input int limit);
    longint start;
    start = core_cycle;
    while (!(core_rst_n && core_init_done)) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("initialization not done after %0d cycles", limit));
        return;
      end
    end
  endtask

  // RSP_TIME word for a number of units of 128 cycles
  function automatic bit [31:0] short_response(int units);
    return 32'h0000_0010 | 32'(units);
  endfunction

  // Find the first command of a kind on a phy after a cycle, or -1
  function automatic longint command_after(int p, bit [1:0] opcode, longint after);
    foreach (command_log[p][i])
      if (command_log[p][i].cycle > after && command_log[p][i].opcode == opcode)
        return command_log[p][i].cycle;
    return -1;
  endfunction

  // Find the first OPEN for a target on any phy after a cycle, or -1
  function automatic longint open_after(int t, longint after, output int phy);
    longint first;
    first = -1;
    phy = -1;
    for (int p = 0; p < PHYS; p++)
      foreach (command_log[p][i])
        if (command_log[p][i].cycle > after && command_log[p][i].opcode == CMD_OPEN && command_log[p][i].target == t
            && (first < 0 || command_log[p][i].cycle < first)) begin
          first = command_log[p][i].cycle;
          phy = p;
        end
    return first;
  endfunction

  function automatic string command_name(bit [1:0] opcode);
    return opcode == CMD_OPEN ? "OPEN" : opcode == CMD_CLOSE ? "CLOSE" : opcode == CMD_CANCEL ? "CANCEL" : "no command";
  endfunction

  task automatic await_command(input int p, input bit [1:0] opcode, input longint after, input int limit,
                               input string what, output longint cycle);
    longint start;
    fork
      begin
        start = core_cycle;
        cycle = command_after(p, opcode, after);
        while (cycle < 0 && core_cycle - start < limit) begin
          @(posedge core_clk);
          cycle = command_after(p, opcode, after);
        end
        if (cycle < 0)
          error($sformatf("%s: no %s on phy %0d within %0d cycles", what, command_name(opcode), p, limit));
      end
    join
  endtask

  task automatic await_open(input int t, input longint after, input int limit, input string what, output longint cycle,
                            output int phy);
    longint start;
    fork
      begin
        start = core_cycle;
        cycle = open_after(t, after, phy);
        while (cycle < 0 && core_cycle - start < limit) begin
          @(posedge core_clk);
          cycle = open_after(t, after, phy);
        end
        if (cycle < 0)
          error($sformatf("%s: no OPEN for target %0d within %0d cycles", what, t, limit));
      end
    join
  endtask

  // Check that a wait of n short units ended in its window, two cycles either side of the unit boundaries, with
  // a further allowance for what follows the end before it shows on the command bus
  function automatic void check_response(string what, longint began, longint seen, int units, int allowance);
    int low;
    int high;
    if (units == 0)
      units = 1;
    low = (units - 1) * SHORT_UNIT - 2;
    high = units * SHORT_UNIT + 2 + allowance;
    if (began < 0 || seen < 0)
      return;
    if (seen - began < low || seen - began > high)
      error($sformatf("%s: %0d cycles, expected %0d to %0d for %0d units of %0d cycles", what, seen - began, low,
                      high, units, SHORT_UNIT));
    else
      $display("[%0d] %s: %0d cycles (%0d to %0d allowed for %0d units)", core_cycle, what, seen - began, low, high,
               units);
  endfunction

  // Check that ends of waits lie on one unit boundary, seen the same number of cycles later
  function automatic void check_unit_phase(string what, longint cycles[$]);
    int phase;
    int first;
    int offset;
    if (cycles.size() == 0 || cycles[0] < 0)
      return;
    first = int'(cycles[0] % SHORT_UNIT);
    foreach (cycles[i]) begin
      phase = int'(cycles[i] % SHORT_UNIT);
      offset = (phase - first + SHORT_UNIT + SHORT_UNIT / 2) % SHORT_UNIT - SHORT_UNIT / 2;
      if (offset > 2 || offset < -2)
        error($sformatf("%s: command at cycle %0d lies %0d cycles off the unit phase of cycle %0d", what, cycles[i],
                        offset, cycles[0]));
    end
    $display("[%0d] %s: %0d commands at unit phase %0d", core_cycle, what, cycles.size(), first);
  endfunction

  // Check the registers at rest
  task automatic check_rest(input string what);
    bit [31:0] data;
    fork
      begin
        csr_read_reg(REG_FREE_COUNT, data, 1'b1);
        $display("[%0d] %s: FREE_COUNT %0d", core_cycle, what, data[10:0]);
        csr_read_reg(REG_STATUS, data, 1'b1);
        for (int p = 0; p < PHYS; p += 5)
          csr_expect(REG_PHY_STATUS + 16'(p), 32'h0, 32'h1, $sformatf("%s, phy %0d holds no target", what, p));

        // Check the response time flags against the model, which expects none in a run at the reset value
        csr_read_reg(REG_RSP_TIMEOUT, data);
        $display("[%0d] %s: RSP_TIMEOUT %h, RSP_TIME %h", core_cycle, what, data, model.rsp_time);
      end
    join
  endtask

  // Resets, each changed on the falling edge of the clock whose synchronizer samples it
  task automatic core_reset_assert();
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_assert_cycle = core_cycle;
        core_assert_time = $realtime;
        core_init_done = 1'b0;
        model.core_reset(core_cycle);
        link.quiet = 1'b1;
        for (int p = 0; p < PHYS; p++) begin
          link.clear_phy(p);
          a2d_start[p] = 0;
        end
        $display("[%0d] core reset asserted", core_cycle);
      end
    join
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_link_cycle = link_cycle;
    $display("[%0d] core reset released", core_cycle);
  endtask

  task automatic link_reset_assert();
    fork
      begin
        @(negedge link_clk);
        link_rst_n = 1'b0;
        link_assert_cycle = core_cycle;
        link_assert_link_cycle = link_cycle;
        model.link_reset(core_cycle);
        link.reset_all();
        for (int p = 0; p < PHYS; p++)
          a2d_start[p] = 0;
        $display("[%0d] link reset asserted", core_cycle);
      end
    join
  endtask

  task automatic link_reset_release();
    @(negedge link_clk);
    link_rst_n = 1'b1;
    link_release_cycle = link_cycle;
    model.link_release(core_cycle);
    $display("[%0d] link reset released", core_cycle);
  endtask

  task automatic reg_reset_assert();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_assert_cycle = reg_cycle;
    $display("[%0d] register port reset asserted", core_cycle);
  endtask

  task automatic reg_reset_release();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
    $display("[%0d] register port reset released", core_cycle);
  endtask

  // Bring the phys up with one PHY_STATUS each, all in one link cycle
  task automatic phys_up(input bit [15:0] phys);
    for (int p = 0; p < PHYS; p++)
      if (phys[p])
        link.inject(p, 8'h61);
  endtask

  task automatic startup(input bit [15:0] phys);
    fork
      begin
        model.link_reset(0);
        for (int p = 0; p < PHYS; p++)
          link.up[p] = phys[p];
        #(RESET_MIN + 23.7);

        // Check the design's assertions once every domain has been held in reset. Before its first
        // synchronized reset a domain starts from any state, and the reset qualifiers are unknown.
        $asserton;
        reg_reset_release();
        #3.1;
        link_reset_release();
        #5.3;
        core_reset_release();
        wait_init(6000);
        wait_ready(phys, 3000);
        $display("[%0d] started, phys %b ready", core_cycle, phys);
      end
    join
  endtask

  task automatic configure(input bit [15:0] inact, input bit [19:0] max_connect, input bit [23:0] backoff);
    csr_write_reg(REG_INACT_TIME, {16'h0, inact});
    csr_write_reg(REG_MAX_CONNECT, {12'h0, max_connect});
    csr_write_reg(REG_BACKOFF, {8'h0, backoff});
  endtask

  // Drive each chain's input on the falling edge of the chain's clock
  task automatic drive_scan_in(input bit [31:0] value);
    fork
      begin
        fork
          begin
            @(negedge core_clk);
            scan_in[27:0] = value[27:0];
          end
          begin
            @(negedge link_clk);
            scan_in[29:28] = value[29:28];
          end
          begin
            @(negedge reg_clk);
            scan_in[31:30] = value[31:30];
          end
        join
      end
    join
  endtask

  // Check that every scan_out bit follows scan_in of its chain on the chain's clock
  // Each scan_in bit reaches its scan_out bit through one flop before scan insertion and through a
  // chain of at most 600 flops after it (Design for test, in the specification). A chain of scan
  // flops with only an inverted output may end inverted, so the first pattern gives each chain's
  // polarity and the later ones must match it. Each pattern is held for 600 cycles of the slowest
  // chain clock, with the register clock at its fast setting.
  task automatic check_scan_ends();
    bit [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0F0F_C3A5};
    bit [31:0] polarity;
    real flush_ns;
    fork
      begin
        fast_register_clock();
        flush_ns = 600.0 * (LINK_PERIOD > setup_reg_period ? LINK_PERIOD : setup_reg_period) + 4.0;
        @(negedge core_clk);
        scan_en = 1'b1;
        foreach (patterns[i]) begin
          drive_scan_in(patterns[i]);
          #(flush_ns);
          if (i == 0) begin
            if ($isunknown(scan_out))
              error($sformatf("scan_out %b is unknown after scan_in %h was held for %0.0f ns", scan_out,
                              patterns[i], flush_ns));
            polarity = scan_out ^ patterns[i];
          end else if (scan_out !== (patterns[i] ^ polarity))
            error($sformatf("scan_out %h after scan_in %h was held for %0.0f ns; chain polarity %h", scan_out,
                            patterns[i], flush_ns, polarity));
        end
        drive_scan_in('0);
        @(negedge core_clk);
        scan_en = 1'b0;
        normal_register_clock();
        $display("[%0d] scan chain ends checked with %0d patterns, chain polarity %h", core_cycle, patterns.size(),
                 polarity);
      end
    join
  endtask

  // Write and read back every bit of the core registers
  task automatic check_config_registers();
    bit [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    bit [31:0] data;
    fork
      begin
        foreach (patterns[i]) begin
          csr_write_reg(REG_INACT_TIME, patterns[i] & 32'h0000_FFFF);
          csr_write_reg(REG_MAX_CONNECT, patterns[i] & 32'h000F_FFFF);
          csr_write_reg(REG_BACKOFF, patterns[i] & 32'h00FF_FFFF);
          csr_write_reg(REG_RSP_TIME, patterns[i]);
          csr_write_reg(REG_RSP_TIMEOUT, patterns[i]);
          csr_read_reg(REG_INACT_TIME, data);
          csr_read_reg(REG_MAX_CONNECT, data);
          csr_read_reg(REG_BACKOFF, data);
          csr_read_reg(REG_RSP_TIME, data);
          csr_read_reg(REG_RSP_TIMEOUT, data);
        end
        $display("[%0d] core registers read back", core_cycle);
      end
    join
  endtask

  // Write and read back one SAS address in each bank of 256 targets
  task automatic check_sas_banks();
    bit [31:0] data;
    fork
      begin
        fast_register_clock();
        for (int b = 0; b < 8; b++) begin
          csr_write_reg(REG_SAS + 16'(2 * (256 * b + 77)), 32'hA5A5_0000 | b);
          csr_write_reg(REG_SAS + 16'(2 * (256 * b + 77) + 1), 32'h5A5A_0000 | b);
        end
        for (int b = 0; b < 8; b++) begin
          csr_read_reg(REG_SAS + 16'(2 * (256 * b + 77)), data);
          csr_read_reg(REG_SAS + 16'(2 * (256 * b + 77) + 1), data);
        end
        normal_register_clock();
        $display("[%0d] SAS addresses read back in every bank", core_cycle);
      end
    join
  endtask

  // Wait until every phy has an OPEN pending
  task automatic wait_all_pending(input int limit, input string what);
    longint start;
    bit all;
    start = core_cycle;
    forever begin
      all = 1'b1;
      for (int p = 0; p < PHYS; p++)
        if (model.state[p] != PHY_OPEN_PENDING)
          all = 1'b0;
      if (all)
        break;
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("%s: not every phy has an OPEN pending after %0d cycles", what, limit));
        for (int p = 0; p < PHYS; p++)
          $display("  phy %0d: %s target %0d ready %0b", p, model.state[p].name(), model.target[p], model.ready[p]);
        return;
      end
    end
    $display("[%0d] %s: an OPEN pending on every phy", core_cycle, what);
  endtask

  // Wait until every phy has an open connection and every frame has left
  task automatic wait_all_open(input int limit, input string what);
    longint start;
    bit all;
    start = core_cycle;
    forever begin
      all = model.outstanding == 0;
      for (int p = 0; p < PHYS; p++)
        if (model.state[p] != PHY_OPEN)
          all = 1'b0;
      if (all)
        break;
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        error($sformatf("%s: not every phy has an open connection after %0d cycles", what, limit));
        for (int p = 0; p < PHYS; p++)
          $display("  phy %0d: %s target %0d ready %0b", p, model.state[p].name(), model.target[p], model.ready[p]);
        return;
      end
    end
  endtask

  // Take an OPEN, an OPEN ended without an answer and a fatal reject on every phy
  task automatic every_phy_rejects();
    int kinds[16] = '{2, 3, 4, 5, 6, 8, 10, 11, 12, 13, 14, 15, 2, 3, 4, 5};
    int t;
    int opens_before;
    longint start;
    fork
      begin

        // Write every target-state field with all bits set
        fast_register_clock();
        for (int i = 0; i < PHYS; i++)
          write_target(800 + i, ~64'(i), 16'hFFFF, 8'hFF, 4'hF, 1'b0);
        normal_register_clock();

        // Hold one OPEN on each phy
        for (int i = 0; i < PHYS; i++) begin
          t = 800 + i;
          target_mask[t] = 4'(1 << (i / 4));
          link.held[t] = 1'b1;
          add_frames(t, 2);
        end
        wait_all_pending(3000, "all-ones target state");

        // End every OPEN without an answer, then wait for the next OPEN on every phy
        opens_before = model.opens;
        for (int p = 0; p < PHYS; p++) begin
          link.clear_phy(p);
          link.inject(p, p % 2 == 0 ? 8'h40 : 8'h30);
        end
        start = core_cycle;
        while (model.opens < opens_before + PHYS && core_cycle - start < 3000)
          @(posedge core_clk);
        wait_all_pending(3000, "OPENs after CLOSED or BREAK");

        // Reject every OPEN with a fatal kind, then offer the failed targets again
        for (int i = 0; i < PHYS; i++) begin
          t = 800 + i;
          link.dead[t] = kinds[i];
          link.held.delete(t);
        end
        wait_drained(4000, "fatal rejects on every phy");
        wait_idle(2000);
        for (int i = 0; i < PHYS; i++)
          csr_expect(REG_TSTATE + 16'(2 * (800 + i)), 32'h1000_0000, 32'h1000_0000,
                     $sformatf("target %0d failed by a reject on phy %0d or its neighbours", 800 + i, i));
        for (int i = 0; i < PHYS; i++)
          add_frame(800 + i);
        wait_drained(4000, "failed targets after rejects on every phy");
        wait_idle(2000);

        // Restore the targets
        fast_register_clock();
        for (int i = 0; i < PHYS; i++) begin
          link.dead.delete(800 + i);
          csr_write_reg(REG_TSTATE + 16'(2 * (800 + i)), 32'h0800_0000);
        end
        normal_register_clock();
        for (int i = 0; i < PHYS; i++)
          add_frames(800 + i, 2);
        wait_drained(4000, "restored targets");
        wait_idle(2000);
      end
    join
  endtask

  // End a connection on every phy by CLOSED one link cycle behind ACTIVITY, after 0, 2, 4 or 6 single events.
  // Each round then puts an odd number of events through the phy's FIFO, so in eight rounds the pair
  // starts at each of the eight pointer values once.
  task automatic event_pairs();
    int t;
    int singles;
    fork
      begin
        csr_write_reg(REG_INACT_TIME, 32'd4000);
        prepare_targets(960, 16, 1);
        for (int round = 0; round < 8; round++) begin
          for (int i = 0; i < PHYS; i++) begin
            t = 960 + i;
            target_mask[t] = 4'(1 << (i / 4));
            add_frame(t, 1'b0, 1'b1);
          end
          wait_all_open(3000, $sformatf("event pairs, round %0d", round));
          for (int p = 0; p < PHYS; p++) begin
            singles = 2 * (p % 4);
            link.clear_phy(p);
            for (int k = 0; k < singles; k++)
              link.push(p, 8'h50, 4 * k);
            link.push(p, 8'h50, 4 * singles);
            link.push(p, 8'h30, 4 * singles);
          end
          wait_core(300);
          wait_idle(2000);
        end
        csr_write_reg(REG_INACT_TIME, 32'd100);
        for (int p = 0; p < PHYS; p++)
          csr_expect(REG_PHY_STATUS + 16'(p), 32'h0, 32'h1, $sformatf("phy %0d released its target after CLOSED", p));
        $display("[%0d] connections ended by event pairs on every phy", core_cycle);
      end
    join
  endtask

  // Overrun one phy's event FIFO in mid-traffic
  // The same burst of eight events goes out at the stated link clock, where all of it must arrive, and then with
  // link_clk faster than core_clk, where its fifth event must be dropped: a CLOSED, then an OPEN_ACCEPT and then an
  // OPEN_REJECT (NO DESTINATION). Release 1.1 left the phy waiting for the dropped answer. Since release 1.2 the
  // response time ends the wait, so RSP_TIME is set to a few units of 128 cycles for the overruns.
  task automatic event_overrun();
    bit [7:0] bursts[4][$];
    string dropped[4] = '{"none", "CLOSED", "OPEN_ACCEPT", "OPEN_REJECT"};
    bit busy[int];
    int chosen[$];
    int t;
    int phy;
    int idle_phys;
    longint start;
    longint began;
    longint ended;
    longint sent_before[PHYS];
    longint burst_sent;
    int opened_on;
    bit [31:0] data;
    string counts;

    bursts[0] = '{8'h10, 8'h50, 8'h50, 8'h50, 8'h30, 8'h70, 8'hA0, 8'hF0};
    bursts[1] = bursts[0];
    bursts[2] = '{8'h50, 8'h50, 8'h50, 8'h50, 8'h10, 8'h70, 8'hA0, 8'hF0};
    bursts[3] = '{8'h50, 8'h50, 8'h50, 8'h50, {4'h2, REJ_NO_DEST}, 8'h70, 8'hA0, 8'hF0};
    if (link.overrun_period > core_period)
      error($sformatf("overrun link clock period %0.3f ns is slower than core_clk", link.overrun_period));

    // Choose four targets outside the traffic
    // Every OPEN to them is accepted, so that a random reject cannot keep their frames in backoff for longer than
    // the checks wait.
    foreach (traffic_targets[i])
      busy[traffic_targets[i]] = 1'b1;
    for (t = 1900; chosen.size() < 4; t++)
      if (!busy.exists(t))
        chosen.push_back(t);
    prepare_list(chosen);
    foreach (chosen[i])
      link.always_accept[chosen[i]] = 1'b1;

    for (int round = 0; round < 4; round++) begin
      t = chosen[round];
      if (round == 1) begin
        csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));
        for (int p = 0; p < PHYS; p++)
          sent_before[p] = phy_sent[p];
      end

      // Hold an OPEN for the target on a phy of port 2
      target_mask[t] = 4'b0100;
      link.held[t] = 1'b1;
      add_frames(t, 3, 1'b0, 1'b1);
      phy = -1;
      start = core_cycle;
      while (phy < 0 && core_cycle - start < 3000) begin
        @(posedge core_clk);
        for (int p = 8; p < 12; p++)
          if (model.state[p] == PHY_OPEN_PENDING && model.target[p] == t)
            phy = p;
      end
      if (phy < 0) begin
        error($sformatf("no OPEN for target %0d on port 2", t));
        return;
      end
      began = open_after(t, start, opened_on);
      wait_core(20);

      // Send the burst
      $display("[%0d] burst of %0d events on phy %0d for target %0d, link clock %0.3f ns, %s dropped", core_cycle,
               bursts[round].size(), phy, t, round == 0 ? LINK_PERIOD : link.overrun_period, dropped[round]);
      link.burst(phy, bursts[round], round > 0);
      link.held.delete(t);
      burst_sent = phy_sent[phy];

      if (round == 0) begin
        // Check that the fifth event ended the connection
        wait_core(300);
        csr_read_reg(REG_PHY_STATUS + 16'(phy), data);
        if (data[11:0] == {11'(t), 1'b1})
          error($sformatf("phy %0d still holds target %0d after a burst of %0d events at the stated link clock",
                          phy, t, bursts[round].size()));
        if (model.target[phy] == t && model.state[phy] != PHY_IDLE)
          error($sformatf("phy %0d in state %s after the CLOSED of its burst", phy, model.state[phy].name()));
        $display("[%0d] phy %0d: every event of the burst arrived, connection to target %0d ended by its CLOSED",
                 core_cycle, phy, t);
        continue;
      end

      if (round == 1) begin
        // Check that the phy sends its frames, closes on inactivity and then waits for an answer
        start = core_cycle;
        while (model.state[phy] != PHY_CLOSING && core_cycle - start < 1000)
          @(posedge core_clk);
        if (model.state[phy] != PHY_CLOSING || model.target[phy] != t) begin
          error($sformatf("phy %0d in state %s for target %0d after its CLOSED was dropped, expected a CLOSE for %0d",
                          phy, model.state[phy].name(), model.target[phy], t));
          return;
        end
        if (phy_sent[phy] != burst_sent + 3)
          error($sformatf("phy %0d sent %0d frames after the burst, expected the 3 of target %0d", phy,
                          phy_sent[phy] - burst_sent, t));
        began = command_after(phy, CMD_CLOSE, start - 1);
        add_frames(t, 2);
      end else begin
        // Check that the phy ends its attempt with CANCEL
        await_command(phy, CMD_CANCEL, began, 1000, $sformatf("%s dropped on phy %0d", dropped[round], phy), ended);
        if (ended >= 0 && ended - began < (RESPONSE_UNITS - 1) * SHORT_UNIT - 2)
          error($sformatf("CANCEL on phy %0d %0d cycles after its OPEN, before the response time", phy,
                          ended - began));
        $display("[%0d] phy %0d: CANCEL %0d cycles after its OPEN", core_cycle, phy, ended - began);
      end

      // Check the phy's flag before the earliest end of its wait and after the latest
      csr_read_reg(REG_RSP_TIMEOUT, data);
      if (data[phy] && core_cycle < began + (RESPONSE_UNITS - 1) * SHORT_UNIT - 2)
        error($sformatf("RSP_TIMEOUT reads %h %0d cycles after the %s on phy %0d", data, core_cycle - began,
                        round == 1 ? "CLOSE" : "OPEN", phy));
      while (core_cycle < began + RESPONSE_UNITS * SHORT_UNIT + 2)
        @(posedge core_clk);
      csr_expect(REG_RSP_TIMEOUT, 32'(1 << phy), 32'hFFFF_FFFF,
                 $sformatf("flag of phy %0d alone after its wait for the dropped %s", phy, dropped[round]));

      // Check that the frames leave on a later connection
      start = core_cycle;
      while (model.queued(t) > 0 && core_cycle - start < 3000)
        @(posedge core_clk);
      if (model.queued(t) > 0)
        error($sformatf("frames of target %0d still queued 3000 cycles after the response time on phy %0d", t, phy));
      else
        $display("[%0d] phy %0d: wait for the dropped %s ended at the response time, target %0d sent its frames",
                 core_cycle, phy, dropped[round], t);
      if (round == 3)
        csr_expect(REG_TSTATE + 16'(2 * t), 32'h0, 32'h1000_0000,
                   $sformatf("target %0d not failed by an OPEN_REJECT that was dropped", t));

      // Clear the flag by a write of 1
      csr_write_reg(REG_RSP_TIMEOUT, 32'(1 << phy));
      csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, $sformatf("RSP_TIMEOUT after a write of 1 to bit %0d", phy));
    end

    // Check that the other phys carried on
    idle_phys = 0;
    counts = "";
    for (int p = 0; p < PHYS; p++) begin
      counts = {counts, $sformatf(" %0d", phy_sent[p] - sent_before[p])};
      if (phy_sent[p] == sent_before[p])
        idle_phys++;
    end
    $display("[%0d] frames sent per phy during the overruns and their waits:%s", core_cycle, counts);
    if (idle_phys > 0)
      error($sformatf("%0d phys sent no frame during the overruns and their waits", idle_phys));
    if (lost_events != 3)
      error($sformatf("%0d events dropped by full FIFOs, expected 3", lost_events));
    csr_write_reg(REG_RSP_TIME, 32'h0000_000A);
    foreach (chosen[i])
      link.always_accept.delete(chosen[i]);
  endtask

  // End a connection on every phy in one link cycle, one release after a lone release on phy 4.
  // The releases are served round robin from phy 5, two cycles or more apart, so the phys of each
  // port come free in the order 5, 6, 7, 4, then 8 to 11, 12 to 15 and 0 to 3. With four targets
  // queued for each port, every freed phy takes the next grant of its port in that order, and the
  // first grants of the ports follow the order of ports 1, 2, 3 and 0.
  task automatic release_order();
    int port_order[4] = '{1, 2, 3, 0};
    int phy_order[4][4] = '{'{0, 1, 2, 3}, '{5, 6, 7, 4}, '{8, 9, 10, 11}, '{12, 13, 14, 15}};
    int t;
    longint start;
    bit complete;
    fork
      begin
        csr_write_reg(REG_INACT_TIME, 32'd4000);
        prepare_targets(1100, 33, 1);
        wait_idle(2000);

        // Leave the last release on phy 4
        target_mask[1100] = 4'b0010;
        add_frame(1100);
        wait_drained(2000, "lone release");
        wait_idle(200);
        if (model.target[4] != 1100)
          error($sformatf("target 1100 went to phy %0d's port, expected phy 4", model.target[4]));

        // Hold one connection on every phy, then queue four more targets for each port
        for (int i = 0; i < PHYS; i++) begin
          t = 1101 + i;
          target_mask[t] = 4'(1 << (i / 4));
          add_frame(t, 1'b0, 1'b1);
        end
        wait_all_open(3000, "release order");
        for (int i = 0; i < 16; i++) begin
          t = 1117 + i;
          target_mask[t] = 4'(1 << (i % 4));
          add_frame(t);
        end
        wait_source_empty(200);
        wait_core(40);

        // CLOSED on every phy in one link cycle
        for (int q = 0; q < 4; q++) begin
          open_times[q].delete();
          open_targets[q].delete();
          open_phys[q].delete();
        end
        record_opens = 1'b1;
        for (int p = 0; p < PHYS; p++) begin
          link.clear_phy(p);
          link.inject(p, 8'h30);
        end
        start = core_cycle;
        complete = 1'b0;
        while (!complete && core_cycle - start < 1000) begin
          @(posedge core_clk);
          complete = 1'b1;
          for (int q = 0; q < 4; q++)
            if (open_times[q].size() < 4)
              complete = 1'b0;
        end
        record_opens = 1'b0;
        if (!complete) begin
          error("fewer than four OPENs on some port after CLOSED on every phy");
        end else begin
          for (int q = 0; q < 4; q++)
            $display("[%0d] OPENs on port %0d after CLOSED on every phy: phys %0d %0d %0d %0d at %0d %0d %0d %0d", core_cycle,
                     q, open_phys[q][0], open_phys[q][1], open_phys[q][2], open_phys[q][3], open_times[q][0] - start,
                     open_times[q][1] - start, open_times[q][2] - start, open_times[q][3] - start);
          for (int i = 1; i < 4; i++)
            if (open_times[port_order[i]][0] <= open_times[port_order[i - 1]][0])
              error($sformatf("port %0d granted at %0d, not after port %0d at %0d, so the releases after phy 4 were not served round robin",
                              port_order[i], open_times[port_order[i]][0] - start, port_order[i - 1],
                              open_times[port_order[i - 1]][0] - start));
          for (int q = 0; q < 4; q++)
            for (int i = 0; i < 4; i++)
              if (open_phys[q][i] != phy_order[q][i])
                error($sformatf("OPEN %0d on port %0d after CLOSED on every phy went to phy %0d, expected phy %0d by round-robin release",
                                i, q, open_phys[q][i], phy_order[q][i]));
        end
        wait_drained(3000, "release order");
        wait_idle(2000);
        csr_write_reg(REG_INACT_TIME, 32'd100);
      end
    join
  endtask

  // Check the round-robin order of port 0 while its only ready phy is busy through most picks
  task automatic round_robin_one_phy();
    int targets[$];
    int dummy;
    int position;
    int last;
    longint start;
    fork
      begin
        dummy = 1600;
        for (int i = 0; i < 6; i++)
          targets.push_back(16 * (7 + 13 * i) + (5 * i) % 16);
        targets.push_back(dummy);
        prepare_list(targets);
        void'(targets.pop_back());
        for (int p = 1; p < 4; p++)
          link.inject(p, 8'h60);
        wait_core(60);

        // Keep phy 0 busy while the targets queue up
        target_mask[dummy] = 4'b0001;
        link.held[dummy] = 1'b1;
        add_frame(dummy);
        start = core_cycle;
        while (!(model.state[0] == PHY_OPEN_PENDING && model.target[0] == dummy) && core_cycle - start < 2000)
          @(posedge core_clk);
        foreach (targets[i]) begin
          target_mask[targets[i]] = 4'b0001;
          add_frames(targets[i], 3, 1'b1, 1'b0);
        end
        wait_source_empty(400);
        wait_core(40);
        open_times[0].delete();
        open_targets[0].delete();
        record_opens = 1'b1;
        link.held.delete(dummy);
        wait_drained(8000, "round robin with one phy");
        record_opens = 1'b0;

        // Each grant must go to the next target after the last one granted
        last = -1;
        foreach (open_targets[0][i]) begin
          position = -1;
          foreach (targets[j])
            if (targets[j] == open_targets[0][i])
              position = j;
          if (position < 0)
            error($sformatf("port 0 granted target %0d, which has no frames", open_targets[0][i]));
          else if (last >= 0 && position != (last + 1) % targets.size())
            error($sformatf("port 0 granted target %0d after target %0d, expected target %0d", open_targets[0][i],
                            targets[last], targets[(last + 1) % targets.size()]));
          last = position;
        end
        if (open_targets[0].size() != 3 * targets.size())
          error($sformatf("%0d OPENs on port 0 for %0d frames with close after", open_targets[0].size(),
                          3 * targets.size()));
        $display("[%0d] round robin with one ready phy: %0d grants in order", core_cycle, open_targets[0].size());
        for (int p = 1; p < 4; p++)
          link.up[p] = 1'b1;
        phys_up(16'h000E);
        wait_ready(16'h000F, 3000);
      end
    join
  endtask

  // Decision rate of one port when each search ends on the last row of a later group
  task automatic pick_later_rows(input int port, input int rounds, output real interval);
    int rows[4] = '{15, 47, 79, 111};
    int targets[$];
    longint start;
    longint span;
    int intervals;
    int t;
    fork
      begin
        for (int r = 0; r < rounds; r++)
          for (int i = 0; i < 4; i++)
            targets.push_back(16 * rows[i] + 4 * port + r);
        prepare_list(targets);
        open_times[port].delete();
        open_targets[port].delete();
        record_opens = 1'b1;
        for (int r = 0; r < rounds; r++) begin
          for (int i = 0; i < 4; i++) begin
            t = 16 * rows[i] + 4 * port + r;
            target_mask[t] = 4'(1 << port);
            link.held[t] = 1'b1;
            add_frame(t);
          end
          wait_source_empty(200);
          wait_core(40);
          if (r > 0) begin
            for (int p = 4 * port; p < 4 * port + 4; p++)
              link.answer_now(p, {4'h2, REJ_RETRY});
          end
          start = core_cycle;
          while (open_times[port].size() < 4 * (r + 1) && core_cycle - start < 3000)
            @(posedge core_clk);
          if (open_times[port].size() < 4 * (r + 1)) begin
            error($sformatf("only %0d OPENs on port %0d in %0d rounds", open_times[port].size(), port, r + 1));
            break;
          end
          start = core_cycle;
          while (!(model.state[4 * port] == PHY_OPEN_PENDING && model.state[4 * port + 1] == PHY_OPEN_PENDING
                   && model.state[4 * port + 2] == PHY_OPEN_PENDING && model.state[4 * port + 3] == PHY_OPEN_PENDING)
                 && core_cycle - start < 200)
            @(posedge core_clk);
        end
        for (int p = 4 * port; p < 4 * port + 4; p++)
          link.answer_now(p, {4'h2, REJ_RETRY});
        foreach (targets[i])
          link.held.delete(targets[i]);
        record_opens = 1'b0;
        span = 0;
        intervals = 0;
        for (int r = 1; r < rounds && open_times[port].size() >= 4 * r + 4; r++) begin
          span += open_times[port][4 * r + 3] - open_times[port][4 * r];
          intervals += 3;
          $display("[%0d] port %0d later-row round %0d: OPENs at +0 +%0d +%0d +%0d", core_cycle, port, r,
                   open_times[port][4 * r + 1] - open_times[port][4 * r], open_times[port][4 * r + 2] - open_times[port][4 * r],
                   open_times[port][4 * r + 3] - open_times[port][4 * r]);
        end
        interval = intervals > 0 ? real'(span) / real'(intervals) : 99.0;
        $display("[%0d] port %0d, every search ending on the last row of a later group: %0.3f cycles per decision",
                 core_cycle, port, interval);
      end
    join
  endtask

  // Queues that stay valid while other targets of the same column empty theirs
  // The queue-valid vector clears a target by row (target bits 10 to 5) and column (bits 4 to 0). Targets of
  // rows 33 to 35 wait on port 3 with its phys down, while one target of each column empties its queue on port 0.
  task automatic column_clears();
    int waiting[$];
    int emptying[$];
    int expected[int];
    int sent_before[int];
    int t;
    longint start;
    fork
      begin
        for (int c = 0; c < 32; c++) begin
          for (int row = 33; row <= 35; row++)
            waiting.push_back(32 * row + c);
          emptying.push_back(32 * ((7 * c + 3) % 16) + c);
        end
        prepare_unwritten(waiting);
        prepare_unwritten(emptying);
        foreach (waiting[i]) begin
          target_mask[waiting[i]] = 4'b1000;
          sent_before[waiting[i]] = model.target_dispatched[waiting[i]];
          expected[waiting[i]] = 0;
        end
        foreach (emptying[i])
          target_mask[emptying[i]] = 4'b0001;

        // Take port 3 down
        for (int p = 12; p < 16; p++)
          link.inject(p, 8'h60);
        start = core_cycle;
        while ((model.ready[12] || model.ready[13] || model.ready[14] || model.ready[15]) && core_cycle - start < 500)
          @(posedge core_clk);
        wait_core(20);

        // Queue one frame for every waiting target
        foreach (waiting[i]) begin
          add_frame(waiting[i]);
          expected[waiting[i]]++;
        end
        wait_source_empty(1000);
        wait_core(20);

        // Empty one queue of each column, then append behind the waiting targets of that column
        for (int c = 0; c < 32; c++) begin
          t = emptying[c];
          add_frame(t);
          start = core_cycle;
          while (model.queued(t) > 0 && core_cycle - start < 1000)
            @(posedge core_clk);
          if (model.queued(t) > 0)
            error($sformatf("target %0d on port 0 still queued after %0d cycles", t, core_cycle - start));
          wait_core(10);
          for (int row = 33; row <= 35; row++) begin
            add_frame(32 * row + c);
            expected[32 * row + c]++;
          end
          wait_source_empty(200);
        end
        wait_idle(2000);

        // Append once more after every column has been cleared
        foreach (waiting[i]) begin
          add_frame(waiting[i]);
          expected[waiting[i]]++;
        end
        wait_source_empty(1000);
        wait_core(20);
        $display("[%0d] column clears: %0d frames wait for %0d targets on port 3", core_cycle, 3 * waiting.size(),
                 waiting.size());

        // Bring port 3 back and check that every waiting target sends all its frames
        for (int p = 12; p < 16; p++)
          link.up[p] = 1'b1;
        phys_up(16'hF000);
        wait_drained(10000, "column clears");
        foreach (waiting[i]) begin
          t = waiting[i];
          if (model.target_dispatched[t] - sent_before[t] != expected[t])
            error($sformatf("target %0d sent %0d of its %0d frames after clears in its column", t,
                            model.target_dispatched[t] - sent_before[t], expected[t]));
        end
        wait_ready(16'hF000, 3000);
      end
    join
  endtask

  // Decision rate of a port, seen as its OPEN commands
  task automatic pick_rounds(input bit [3:0] ports, input bit [3:0] mask, input int first_row, input int rows,
                             input int rounds, output real interval, output real combined);
    longint span;
    int intervals;
    longint port_span;
    int port_intervals;
    longint first_open;
    longint last_open;
    int round_opens;
    longint window_span;
    int window_intervals;
    bit complete;
    bit own_target[int];
    longint kept_times[$];
    int kept_targets[$];
    int t;
    longint start;
    int targets[$];
    fork
      begin
        for (int q = 0; q < 4; q++) begin
          open_times[q].delete();
          open_targets[q].delete();
        end
        link.gang = ports;
        link.gang_kind = REJ_RETRY;
        link.gang_rounds = 0;
        record_opens = 1'b1;
        targets.delete();
        for (int i = 0; i < rows; i++)
          targets.push_back(16 * (first_row + i) + ((5 * i + 3) % 16));
        prepare_list(targets);
        for (int i = 0; i < rows; i++) begin
          t = 16 * (first_row + i) + ((5 * i + 3) % 16);
          target_mask[t] = mask;
          add_frame(t);
        end
        start = core_cycle;
        while (link.gang_rounds < rounds * $countones(ports) && core_cycle - start < 20000)
          @(posedge core_clk);
        if (link.gang_rounds < rounds * $countones(ports))
          error($sformatf("only %0d rounds of picks on ports %b", link.gang_rounds, ports));
        record_opens = 1'b0;
        link.gang = 4'b0000;

        // Drop the OPENs of targets left queued by an earlier call
        foreach (targets[i])
          own_target[targets[i]] = 1'b1;
        for (int q = 0; q < 4; q++) begin
          kept_times.delete();
          kept_targets.delete();
          foreach (open_times[q][i])
            if (own_target.exists(open_targets[q][i])) begin
              kept_times.push_back(open_times[q][i]);
              kept_targets.push_back(open_targets[q][i]);
            end
          open_times[q] = kept_times;
          open_targets[q] = kept_targets;
        end

        span = 0;
        intervals = 0;
        for (int q = 0; q < 4; q++) begin
          if (!ports[q])
            continue;
          port_span = 0;
          port_intervals = 0;
          for (int r = 1; r < rounds; r++) begin
            if (open_times[q].size() < 4 * r + 4)
              break;
            port_span += open_times[q][4 * r + 3] - open_times[q][4 * r];
            port_intervals += 3;
            $display("[%0d] port %0d round %0d: OPENs at +0 +%0d +%0d +%0d", core_cycle, q, r,
                     open_times[q][4 * r + 1] - open_times[q][4 * r], open_times[q][4 * r + 2] - open_times[q][4 * r],
                     open_times[q][4 * r + 3] - open_times[q][4 * r]);
          end
          span += port_span;
          intervals += port_intervals;
          if ($countones(ports) > 1)
            $display("[%0d] port %0d alone: %0.1f cycles per grant (picks lost to the other port are allowed)",
                     core_cycle, q, port_intervals > 0 ? real'(port_span) / real'(port_intervals) : 99.0);
        end
        interval = intervals > 0 ? real'(span) / real'(intervals) : 99.0;
        if ($countones(ports) == 1)
          $display("[%0d] ports %b, targets on ports %b: %0.3f cycles per decision over %0d intervals",
                   core_cycle, ports, mask, interval, intervals);

        // Time each round's OPENs of all ports together, and find a target granted on two ports in one round
        window_span = 0;
        window_intervals = 0;
        for (int r = 1; r < rounds; r++) begin
          complete = 1'b1;
          for (int q = 0; q < 4; q++)
            if (ports[q] && open_times[q].size() < 4 * r + 4)
              complete = 1'b0;
          if (!complete)
            break;
          first_open = -1;
          last_open = -1;
          round_opens = 0;
          for (int q = 0; q < 4; q++) begin
            if (!ports[q])
              continue;
            for (int i = 4 * r; i < 4 * r + 4; i++) begin
              if (first_open < 0 || open_times[q][i] < first_open)
                first_open = open_times[q][i];
              if (open_times[q][i] > last_open)
                last_open = open_times[q][i];
              round_opens++;
              for (int q2 = q + 1; q2 < 4; q2++)
                if (ports[q2])
                  for (int j = 4 * r; j < 4 * r + 4; j++)
                    if (open_targets[q2][j] == open_targets[q][i])
                      error($sformatf("target %0d granted on ports %0d and %0d in round %0d", open_targets[q][i], q,
                                      q2, r));
            end
          end
          window_span += last_open - first_open;
          window_intervals += round_opens - 1;
          if ($countones(ports) > 1)
            $display("[%0d] ports %b round %0d: %0d OPENs in %0d cycles", core_cycle, ports, r, round_opens,
                     last_open - first_open);
        end
        combined = window_intervals > 0 ? real'(window_span) / real'(window_intervals) : 99.0;
        if ($countones(ports) > 1)
          $display("[%0d] ports %b, targets on ports %b: %0.3f cycles per grant of the ports together over %0d intervals",
                   core_cycle, ports, mask, combined, window_intervals);
      end
    join
  endtask

  // Release the held rounds of the ganged ports and record OPENs and rejects for a number of rounds
  task automatic held_rounds(input bit [3:0] ports, input int rounds);
    longint start;
    int goal;
    bit pending;
    fork
      begin
        start = core_cycle;
        do begin
          @(posedge core_clk);
          pending = 1'b1;
          for (int p = 0; p < PHYS; p++)
            if (ports[p / 4] && link.state[p] != LINK_OPEN_PENDING)
              pending = 1'b0;
        end while (!pending && core_cycle - start < 3000);
        if (!pending)
          error($sformatf("phys of ports %b not all waiting on an OPEN", ports));
        for (int q = 0; q < 4; q++) begin
          open_times[q].delete();
          open_targets[q].delete();
          own_short[q].delete();
        end
        for (int p = 0; p < PHYS; p++)
          reject_times[p].delete();
        record_opens = 1'b1;
        record_rejects = 1'b1;
        goal = link.gang_rounds + rounds * $countones(ports);
        link.gang_hold = 1'b0;
        start = core_cycle;
        while (link.gang_rounds < goal && core_cycle - start < 20000)
          @(posedge core_clk);
        link.gang_hold = 1'b1;
        if (link.gang_rounds < goal)
          error($sformatf("only %0d of %0d rounds on ports %b", rounds - (goal - link.gang_rounds) / $countones(ports),
                          rounds, ports));

        // Let the last round's OPENs out
        start = core_cycle;
        do begin
          @(posedge core_clk);
          pending = 1'b1;
          for (int p = 0; p < PHYS; p++)
            if (ports[p / 4] && link.state[p] != LINK_OPEN_PENDING)
              pending = 1'b0;
        end while (!pending && core_cycle - start < 2000);
        record_opens = 1'b0;
        record_rejects = 1'b0;
      end
    join
  endtask

  // Release time of a port's four phys before a round
  function automatic longint port_release(int q, int round);
    longint latest;
    latest = -1;
    for (int p = 4 * q; p < 4 * q + 4; p++)
      if (reject_times[p].size() > round && reject_times[p][round] > latest)
        latest = reject_times[p][round];
    return latest;
  endfunction

  // Decision rate of each of two ports that share targets, the trailing port released lag link cycles later.
  // Each port also has targets of its own, in rows that its search reaches only after the shared rows.
  task automatic shared_rounds(input int lead, input int trail, input int lag, input bit shared, input int rounds,
                               output real lead_interval, output real trail_interval);
    int pair[2];
    bit [3:0] ports;
    int targets[$];
    int t;
    int q;
    longint release_at;
    longint first_open;
    longint last_open;
    longint latest_fourth[2];
    longint earliest_fourth;
    longint window;
    longint span;
    int intervals;
    bit short;
    longint both_span;
    int both_intervals;
    real result[2];
    fork
      begin
        pair[0] = lead;
        pair[1] = trail;
        ports = 4'((1 << lead) | (1 << trail));
        targets.delete();
        for (int i = 16 * 84; i < 16 * 96; i++)
          targets.push_back(i);
        for (int i = 16 * 16; i < 16 * 20; i++)
          targets.push_back(i);
        prepare_list(targets);
        $display("[%0d] ports %0d and %0d: port %0d released %0d link cycles after port %0d, shared targets %0b",
                 core_cycle, lead, trail, trail, lag, lead, shared);
        link.gang = ports;
        link.gang_kind = REJ_RETRY;
        link.gang_hold = 1'b1;
        for (int i = 0; i < 4; i++)
          link.gang_lag[i] = 0;
        link.gang_lag[trail] = lag;

        // Time each port's first OPEN after its release, with no target shared
        for (int i = 0; i < 36; i++)
          for (int k = 0; k < 2; k++) begin
            t = 16 * (84 + 3 * k + i / 12) + i % 12;
            target_mask[t] = 4'(1 << pair[k]);
            add_frame(t);
          end
        wait_source_empty(500);
        held_rounds(ports, 8);
        for (int k = 0; k < 2; k++) begin
          q = pair[k];
          latest_fourth[k] = 0;
          earliest_fourth = 1000;
          for (int r = 0; r < 8 && open_times[q].size() >= 4 * r + 4; r++) begin
            if (open_times[q][4 * r + 3] - port_release(q, r) > latest_fourth[k])
              latest_fourth[k] = open_times[q][4 * r + 3] - port_release(q, r);
            if (open_times[q][4 * r + 3] - port_release(q, r) < earliest_fourth)
              earliest_fourth = open_times[q][4 * r + 3] - port_release(q, r);
          end
          $display("[%0d] port %0d without shared targets: fourth OPEN %0d to %0d cycles after its phys are released",
                   core_cycle, q, earliest_fourth, latest_fourth[k]);
        end

        // Queue the shared rows first, so that both searches meet there
        for (int i = 0; i < 96; i++) begin
          t = 16 * 90 + i;
          target_mask[t] = shared ? ports : 4'(1 << pair[i % 2]);
          add_frame(t);
        end
        for (int k = 0; k < 2; k++) begin
          own_targets[pair[k]].delete();
          for (int i = 0; i < 32; i++) begin
            t = 16 * (16 + 2 * k) + i;
            target_mask[t] = 4'(1 << pair[k]);
            own_targets[pair[k]].push_back(t);
            add_frame(t);
          end
        end
        wait_source_empty(1000);
        wait_core(20);
        watch_own = 1'b1;
        held_rounds(ports, rounds);
        watch_own = 1'b0;
        link.gang = 4'b0000;
        link.gang_hold = 1'b0;
        link.gang_lag[trail] = 0;

        // Measure each port from its release to its fourth OPEN. Its phys are all idle when released, and one
        // stays idle until the fourth grant. The window starts where the port's first decision is due, which is
        // its latest fourth OPEN without shared targets less three intervals of 4 cycles. That also takes out
        // the grant-to-OPEN delays caused by the releases of both ports, as they are the same in both cases.
        // A round in which the port may have lacked an own target is left out.
        for (int k = 0; k < 2; k++) begin
          q = pair[k];
          span = 0;
          intervals = 0;
          for (int r = 0; r < rounds; r++) begin
            release_at = port_release(q, r);
            if (open_times[q].size() < 4 * r + 4 || release_at < 0) begin
              error($sformatf("port %0d has no complete round %0d", q, r));
              break;
            end
            short = 1'b0;
            foreach (own_short[q][i])
              if (own_short[q][i] >= release_at && own_short[q][i] <= open_times[q][4 * r + 3])
                short = 1'b1;
            window = open_times[q][4 * r + 3] - release_at - (latest_fourth[k] - 12);
            $display("[%0d] port %0d round %0d: released at %0d, OPENs at +%0d +%0d +%0d +%0d, %0d cycles for 3 intervals%s",
                     core_cycle, q, r, release_at, open_times[q][4 * r] - release_at,
                     open_times[q][4 * r + 1] - release_at, open_times[q][4 * r + 2] - release_at,
                     open_times[q][4 * r + 3] - release_at, window, short ? ", left out (few own targets)" : "");
            if (short)
              continue;
            span += window;
            intervals += 3;
          end
          result[k] = intervals > 0 ? real'(span) / real'(intervals) : 99.0;
          $display("[%0d] ports %0d and %0d sharing targets %0b: port %0d %0.3f cycles per decision over %0d intervals",
                   core_cycle, lead, trail, shared, q, result[k], intervals);
          if (result[k] > 4.0)
            error($sformatf("port %0d, sharing targets with port %0d: %0.3f cycles per decision", q, pair[1 - k],
                            result[k]));
        end
        lead_interval = result[0];
        trail_interval = result[1];

        // Time both ports together in each round
        both_span = 0;
        both_intervals = 0;
        for (int r = 0; r < rounds; r++) begin
          if (open_times[lead].size() < 4 * r + 4 || open_times[trail].size() < 4 * r + 4)
            break;
          first_open = open_times[lead][4 * r];
          last_open = open_times[lead][4 * r + 3];
          for (int i = 4 * r; i < 4 * r + 4; i++) begin
            if (open_times[trail][i] < first_open)
              first_open = open_times[trail][i];
            if (open_times[trail][i] > last_open)
              last_open = open_times[trail][i];
          end
          both_span += last_open - first_open;
          both_intervals += 7;
        end
        $display("[%0d] ports %0d and %0d sharing targets %0b: %0.3f cycles per grant of both ports together", core_cycle,
                 lead, trail, shared, both_intervals > 0 ? real'(both_span) / real'(both_intervals) : 99.0);
      end
    join
  endtask

  // Stream one long queue and time it
  task automatic stream_one(input int t, input int frames, output real interval, output int latency);
    longint start;
    fork
      begin
        target_mask[t] = 4'b0001;
        link.held[t] = 1'b1;
        watch_times.delete();
        watch_target = t;
        add_frames(t, frames);
        wait_source_empty(4 * frames);
        wait_core(60);
        start = core_cycle;
        while (!(model.state[0] == PHY_OPEN_PENDING && model.target[0] == t) && core_cycle - start < 2000)
          @(posedge core_clk);
        if (model.target[0] != t)
          error($sformatf("no OPEN for streaming target %0d on phy 0", t));
        a2d_max = -1;
        measure_a2d = 1'b1;
        disp_ready_percent = 100;
        link.held.delete(t);
        start = core_cycle;
        while (watch_times.size() < frames && core_cycle - start < 20 * frames)
          @(posedge core_clk);
        measure_a2d = 1'b0;
        watch_target = -1;
        if (watch_times.size() < frames) begin
          error($sformatf("only %0d of %0d frames of the streaming target came out", watch_times.size(), frames));
          interval = 99.0;
        end else begin
          interval = real'(watch_times[frames - 1] - watch_times[0]) / real'(frames - 1);
        end
        latency = a2d_max;
        $display("[%0d] streamed %0d frames of target %0d: %0.3f cycles per frame, %0d cycles from accept",
                 core_cycle, frames, t, interval, latency);
      end
    join
  endtask

  // Background register reads
  bit background_reads = 1'b0;

  task automatic read_loop();
    bit [31:0] data;
    int choice;
    fork
      begin
        while (background_reads) begin
          choice = $urandom_range(5, 0);
          case (choice)
            0: csr_read_reg(REG_FREE_COUNT, data);
            1: csr_read_reg(REG_STATUS, data);
            2: csr_read_reg(REG_PHY_STATUS + 16'($urandom_range(15, 0)), data);
            3: csr_read_reg(REG_TSTATE + 16'($urandom_range(4095, 0)), data);
            4: csr_read_reg(REG_SAS + 16'($urandom_range(31, 0)), data);
            default: csr_read_reg(REG_ID, data);
          endcase
        end
      end
    join
  endtask

  // Random traffic over a window of prepared targets that moves through all of them
  bit traffic_on = 1'b0;
  int traffic_count = 0;
  int traffic_hold_percent = 4;
  int traffic_close_percent = 4;
  int traffic_targets[$];

  task automatic traffic_loop();
    int t;
    int span;
    span = traffic_targets.size();
    if (span == 0) begin
      error("traffic started without a list of targets");
      return;
    end
    while (traffic_on) begin
      while (source.size() < 48) begin
        if ($urandom_range(9, 0) == 0)
          t = traffic_targets[$urandom_range(span - 1, 0)];
        else
          t = traffic_targets[(traffic_count / 3 + $urandom_range(127, 0)) % span];
        add_frame(t, $urandom_range(99, 0) < traffic_close_percent, $urandom_range(99, 0) < traffic_hold_percent);
        traffic_count++;
      end
      @(posedge core_clk);
    end
  endtask

  // Choose a random set of targets for traffic, in ascending order, and prepare it
  task automatic choose_traffic_targets(input int count);
    bit chosen[TARGETS];
    int t;
    fork
      begin
        for (int i = 0; i < TARGETS; i++)
          chosen[i] = 1'b0;
        for (int i = 0; i < count; i++) begin
          do
            t = $urandom_range(TARGETS - 1, 0);
          while (chosen[t]);
          chosen[t] = 1'b1;
        end
        traffic_targets.delete();
        for (int i = 0; i < TARGETS; i++)
          if (chosen[i])
            traffic_targets.push_back(i);
        $display("[%0d] traffic over %0d targets from %0d to %0d", core_cycle, count, traffic_targets[0],
                 traffic_targets[count - 1]);
        prepare_unwritten(traffic_targets);
      end
    join
  endtask

  task automatic busy_link();
    fork
      begin
        link.accept_percent = 88;
        link.retry_percent = 4;
        link.pathway_percent = 3;
        link.other_retry_percent = 2;
        link.activity_permille = 20;
        link.close_permille = 2;
        link.break_permille = 1;
        link.close_break_percent = 5;
      end
    join
  endtask

  task automatic quiet_link();
    link.retry_percent = 0;
    link.pathway_percent = 0;
    link.other_retry_percent = 0;
    link.activity_permille = 0;
    link.close_permille = 0;
    link.break_permille = 0;
    link.close_break_percent = 0;
  endtask

  // Run 1: sustained workload and the throughput figures
  task automatic test_workload();
    real pick_total;
    real pick_port;
    real pick_combined;
    real disp_interval;
    int latency;
    int worst_latency;
    int unused;
    longint start;
    real linkup;
    int burst[$];
    fork
      begin
        startup(16'h0000);
        configure(16'd48, 20'd4000, 24'h004011);

        // Write the fixed targets with the fast register clock. Every target is prepared before use, and
        // at the normal clock these writes would leave too little time under the watchdog.
        fast_register_clock();
        for (int t = 2000; t < 2016; t++)
          write_target(t, {32'h5000_0000 | t, 32'hC0DE_0000 | t}, 16'h0, 8'h0, 4'(8 + t % 4), 1'b0);
        for (int t = 0; t < 16; t++)
          write_target(t, {32'h5100_0000 | t, 32'h1234_0000 | t}, 16'(t * 3), 8'(t), 4'(t % 12), 1'b0);
        normal_register_clock();
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        csr_expect(REG_INACT_TIME, 32'd48, 32'hFFFF_FFFF, "INACT_TIME");

        // Link-up burst with input running
        for (int i = 0; i < 700; i++)
          burst.push_back($urandom_range(2047, 0));
        prepare_unwritten(burst);
        $display("[%0d] link-up burst", core_cycle);
        measure_enq = 1'b1;
        foreach (burst[i])
          add_frame(burst[i]);
        while (source.size() > 300)
          @(posedge core_clk);
        for (int q = 0; q < 4; q++) begin
          open_times[q].delete();
          open_targets[q].delete();
        end
        record_opens = 1'b1;
        for (int p = 0; p < PHYS; p++)
          link.up[p] = 1'b1;
        phys_up(16'hFFFF);
        wait_source_empty(3000);
        record_opens = 1'b0;
        linkup = 0.0;
        for (int q = 0; q < 4; q++)
          if (open_times[q].size() >= 4)
            linkup += real'(open_times[q][3] - open_times[q][0]) / 12.0;
        $display("[%0d] link-up: enqueue %0.3f cycles per descriptor (%0d stalls past two cycles), first four OPENs per port %0.3f cycles apart",
                 core_cycle, real'(enq_offered) / real'(enq_taken), enq_stalls, linkup);
        wait_drained(20000, "link-up burst");
        wait_idle(2000);

        // Dispatch rate and accept latency, without contention
        stream_one(2000, 300, disp_interval, latency);
        worst_latency = latency;
        wait_idle(2000);
        for (int q = 0; q < 4; q++) begin
          target_mask[2001 + q] = 4'(1 << q);
          link.held[2001 + q] = 1'b1;
          add_frames(2001 + q, 3);
          wait_source_empty(200);
          start = core_cycle;
          while (!(model.state[4 * q] == PHY_OPEN_PENDING) && core_cycle - start < 1000)
            @(posedge core_clk);
          wait_core(17 + q);
          a2d_max = -1;
          measure_a2d = 1'b1;
          link.held.delete(2001 + q);
          wait_drained(2000, "accept latency");
          measure_a2d = 1'b0;
          if (a2d_max > worst_latency)
            worst_latency = a2d_max;
          wait_idle(2000);
        end

        // Decision rate of each port alone
        pick_total = 0.0;
        for (int q = 0; q < 4; q++) begin
          pick_rounds(4'(1 << q), 4'(1 << q), 32 * q, 32, 6, pick_port, pick_combined);
          pick_total += pick_port;
        end

        // Sustained traffic over every target
        traffic_targets.delete();
        for (int t = 0; t < TARGETS; t++)
          traffic_targets.push_back(t);
        prepare_unwritten(traffic_targets);
        $display("[%0d] sustained traffic", core_cycle);
        // The power window of the sign-off configuration runs from here to the end of the drain.
        $display("FIGURE traffic_start_ns %0.1f", $realtime);
        busy_link();
        disp_ready_percent = 95;
        for (int t = 0; t < TARGETS; t++)
          target_used[t] = 1'b0;
        traffic_on = 1'b1;
        background_reads = 1'b1;
        fork
          traffic_loop();
          read_loop();
        join_none
        wait_core(22000);
        traffic_on = 1'b0;
        unused = 0;
        for (int t = 0; t < TARGETS; t++)
          if (!target_used[t]) begin
            add_frame(t);
            unused++;
          end
        $display("[%0d] %0d descriptors of sustained traffic, %0d more for unused targets", core_cycle,
                 traffic_count, unused);
        wait_source_empty(8000);
        measure_enq = 1'b0;
        background_reads = 1'b0;
        quiet_link();
        disp_ready_percent = 100;
        wait_drained(30000, "sustained traffic");
        $display("FIGURE traffic_end_ns %0.1f", $realtime);
        wait_idle(3000);
        check_rest("after the workload");
        for (int t = 0; t < TARGETS; t++)
          if (model.target_dispatched[t] == 0)
            error($sformatf("target %0d never dispatched a frame", t));

        $display("enqueue: %0d descriptors in %0d offered cycles, %0d stalls past two cycles", enq_taken, enq_offered,
                 enq_stalls);
        $display("FIGURE enq_interval %0.3f", real'(enq_offered) / real'(enq_taken));
        $display("FIGURE disp_interval %0.3f", disp_interval);
        $display("FIGURE pick_interval %0.3f", pick_total / 4.0);
        $display("FIGURE accept_to_dispatch %0d", worst_latency);
        if (real'(enq_offered) / real'(enq_taken) > 2.0)
          error("enqueue slower than one descriptor every two cycles");
        if (disp_interval > 1.0)
          error("dispatch slower than one descriptor per cycle");
        if (pick_total / 4.0 > 4.0)
          error("port decisions slower than one every four cycles");
        if (worst_latency > 6 || worst_latency < 0)
          error("accept to dispatch over six cycles");
      end
    join
  endtask

  // Traffic for the reset runs
  task automatic start_traffic();
    busy_link();
    disp_ready_percent = 90;
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic_and_drain(input string what);
    traffic_on = 1'b0;
    wait_core(2);
    quiet_link();
    disp_ready_percent = 100;
    wait_drained(30000, what);
    wait_idle(3000);
  endtask

  // Hold one target's OPEN on phy 0 so that a reset meets it pending
  task automatic pending_open(input int t, input int limit);
    longint start;
    fork
      begin
        link.held[t] = 1'b1;
        target_mask[t] = 4'b0001;
        add_frames(t, 4);
        start = core_cycle;
        while (!(model.target[0] == t && model.state[0] == PHY_OPEN_PENDING)
               && !(model.target[1] == t && model.state[1] == PHY_OPEN_PENDING)
               && !(model.target[2] == t && model.state[2] == PHY_OPEN_PENDING)
               && !(model.target[3] == t && model.state[3] == PHY_OPEN_PENDING)
               && core_cycle - start < limit)
          @(posedge core_clk);
      end
    join
  endtask

  // Run 2: core reset alone in mid-traffic
  task automatic test_core_reset();
    bit [31:0] data;
    bit done;
    bit finished;
    longint start;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004021);
        write_target(100, 64'h0123_4567_89AB_CDEF, 16'h0123, 8'h05, 4'hA, 1'b0);
        write_target(101, 64'h1111_2222_3333_4444, 16'h0, 8'h0, 4'h8, 1'b0);
        prepare_target(102);
        prepare_target(104);
        choose_traffic_targets(512);
        start_traffic();
        wait_core(3000);
        pending_open(101, 2000);

        // Put a target into a long backoff
        link.dead[102] = REJ_RETRY;
        target_mask[102] = 4'b0010;
        configure(16'd64, 20'd8000, 24'h00402F);
        csr_write_reg(REG_RSP_TIME, 32'h0000_000F);
        add_frames(102, 2);
        start = core_cycle;
        while (!model.in_backoff[102] && core_cycle - start < 4000)
          @(posedge core_clk);
        wait_core(30);
        csr_read_reg(REG_TSTATE + 16'(2 * 102 + 1), data);
        if (!data[0])
          error($sformatf("target 102 not in backoff after RETRY, TSTATE_B %h", data));
        link.dead.delete(102);

        // Reset in mid-traffic with events arriving throughout
        add_frames(104, 2);
        wait_core(9);
        #0.17;
        core_reset_assert();
        garbage_start = link_cycle + 4;
        garbage_events = 1'b1;
        #(RESET_MIN + 31.3);
        garbage_events = 1'b0;
        traffic_on = 1'b0;
        #(LINK_PERIOD);
        link.held.delete(101);
        core_first_event = 8'h10;

        // Access in the first reg_clk cycle after the reset ends
        finished = 1'b0;
        fork
          begin
            csr_access(1'b0, REG_SAS + 16'(2 * 100), 32'h0, data, done);
            finished = 1'b1;
          end
        join_none
        core_reset_release();
        wait_core(20);
        core_first_event = 8'h00;
        while (!finished)
          @(posedge reg_clk);
        if (!done || data != 32'h89AB_CDEF)
          error($sformatf("SAS read started in the first cycle after a core reset: %h (done %0b)", data, done));
        if (!core_init_done)
          error("register read finished before initialization");

        // Descriptor offered in the first cycle of readiness
        wait_init(6000);
        csr_expect(REG_INACT_TIME, 32'd256, 32'hFFFF_FFFF, "INACT_TIME after core reset");
        csr_expect(REG_MAX_CONNECT, 32'd65536, 32'hFFFF_FFFF, "MAX_CONNECT after core reset");
        csr_expect(REG_BACKOFF, 32'h0000_4021, 32'hFFFF_FFFF, "BACKOFF after core reset");
        csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after core reset");
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after core reset");
        csr_expect(REG_TSTATE + 16'(2 * 102 + 1), 32'h0, 32'h1, "backoff cleared by core reset");
        csr_read_reg(REG_TSTATE + 16'(2 * 100), data, 1'b1);
        csr_read_reg(REG_TSTATE + 16'(2 * 101), data, 1'b1);
        csr_expect(REG_SAS + 16'(2 * 100 + 1), 32'h0123_4567, 32'hFFFF_FFFF, "SAS address kept");
        csr_read_reg(REG_STATUS, data);
        wait_ready(16'hFFFF, 3000);
        csr_read_reg(REG_STATUS, data, 1'b1);
        configure(16'd64, 20'd8000, 24'h004021);
        start_traffic();
        wait_core(4000);
        stop_traffic_and_drain("after core reset");
        check_rest("after core reset");
      end
    join
  endtask

  // Run 3: link reset alone in mid-traffic
  task automatic test_link_reset();
    bit [31:0] data;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        write_target(200, 64'hAAAA_0000_BBBB_0200, 16'h0, 8'h0, 4'h9, 1'b0);
        prepare_target(201);
        choose_traffic_targets(512);
        start_traffic();
        wait_core(3000);

        // A long queue streaming and an OPEN pending when the reset comes
        target_mask[201] = 4'b0100;
        add_frames(201, 60);
        pending_open(200, 2000);
        wait_core(40);
        disp_ready_percent = 60;
        #0.41;
        link_reset_assert();
        garbage_start = link_cycle + 3;
        link.status_after_cancel = 1'b0;
        first_event = 8'h61;
        first_event_phys = 16'hFFFF;
        fork
          begin
            // Read once the core has seen the reset, at most 31.5 ns after the input falls
            #40.0;
            csr_read_reg(REG_STATUS, data);
            if (!data[1])
              error($sformatf("STATUS does not show the link domain in reset: %h", data));
            if (data[17:2] != 16'h0)
              error($sformatf("phy ready flags %b during link reset", data[17:2]));
          end
        join_none
        garbage_events = 1'b1;
        #(RESET_MIN + 250.3);
        garbage_events = 1'b0;
        #(LINK_PERIOD);
        link.held.delete(200);
        link_reset_release();
        for (int p = 0; p < PHYS; p++)
          link.up[p] = 1'b1;
        wait_ready(16'hFFFF, 3000);
        first_event_phys = '0;
        link.status_after_cancel = 1'b1;
        wait_core(50);
        csr_read_reg(REG_STATUS, data);
        if (data[17:2] != 16'hFFFF || data[1])
          error($sformatf("STATUS %h after the link reset and PHY_STATUS in its first cycle", data));
        wait_core(1000);

        // Overrun an event FIFO, where each wait for a dropped answer ends at the response time
        event_overrun();
        wait_core(1000);
        stop_traffic_and_drain("after link reset");
        check_rest("after link reset");
      end
    join
  endtask

  // Run 4: register port reset alone in mid-traffic
  task automatic test_reg_reset();
    bit [31:0] data;
    bit done;
    bit finished;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd77, 20'd8000, 24'h004011);
        choose_traffic_targets(512);
        start_traffic();
        wait_core(2000);

        // Reset the register port during an access
        fork
          csr_access(1'b0, REG_INACT_TIME, 32'h0, data, done);
        join_none
        wait_core(30);
        #0.23;
        reg_reset_assert();
        repeat (3)
          @(posedge reg_clk);
        while (csr_busy)
          @(posedge reg_clk);
        finished = 1'b0;
        fork
          begin
            csr_access(1'b0, REG_INACT_TIME, 32'h0, data, done);
            finished = 1'b1;
          end
        join_none
        #(RESET_MIN + 17.1);
        reg_reset_release();
        while (!finished)
          @(posedge reg_clk);
        if (!done || data != 32'd77)
          error($sformatf("INACT_TIME read started in the first cycle after a register port reset: %h (done %0b)",
                          data, done));
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after register port reset");

        // Reset with a write in flight, then rewrite
        fork
          csr_access(1'b1, REG_MAX_CONNECT, 32'd9000, data, done);
        join_none
        wait_core(40);
        reg_reset_assert();
        #(RESET_MIN + 3.3);
        reg_reset_release();
        csr_write_reg(REG_MAX_CONNECT, 32'd8000);
        csr_expect(REG_MAX_CONNECT, 32'd8000, 32'hFFFF_FFFF, "MAX_CONNECT after register port reset");
        wait_core(3000);
        stop_traffic_and_drain("after register port reset");
        check_rest("after register port reset");
      end
    join
  endtask

  // Run 5: minimum-length resets from a random state, and in each cycle of a crossing
  task automatic test_reset_sweep();
    bit [31:0] data;
    bit done;
    int t;
    longint start;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        prepare_targets(300, 8, 1);
        prepare_targets(320, 6, 1);
        choose_traffic_targets(512);

        // All three resets together
        start_traffic();
        wait_core(2500 + $urandom_range(500, 0));
        #0.37;
        core_reset_assert();
        #1.9;
        link_reset_assert();
        #2.3;
        reg_reset_assert();
        #(RESET_MIN);
        traffic_on = 1'b0;
        quiet_link();
        link_reset_release();
        #0.7;
        core_reset_release();
        reg_reset_release();
        for (int p = 0; p < PHYS; p++)
          link.up[p] = 1'b1;
        wait_init(6000);
        wait_ready(16'hFFFF, 3000);
        wait_drained(40000, "after all resets together");
        wait_idle(2000);
        check_rest("after all resets together");
        configure(16'd64, 20'd8000, 24'h004011);

        // Each reset alone at its minimum length
        start_traffic();
        wait_core(1500 + $urandom_range(300, 0));
        link_reset_assert();
        #(RESET_MIN);
        link_reset_release();
        for (int p = 0; p < PHYS; p++)
          link.up[p] = 1'b1;
        wait_ready(16'hFFFF, 3000);
        wait_core(1000 + $urandom_range(300, 0));
        reg_reset_assert();
        #(RESET_MIN);
        reg_reset_release();
        csr_expect(REG_INACT_TIME, 32'd64, 32'hFFFF_FFFF, "INACT_TIME after minimum register port reset");
        traffic_on = 1'b0;
        stop_traffic_and_drain("after minimum resets");

        // Link reset in each core cycle around an OPEN_ACCEPT crossing, from before its link_clk edge to past its read
        for (int k = 0; k < 24; k++) begin
          t = 300 + k % 8;
          target_mask[t] = 4'b0001;
          link.held[t] = 1'b1;
          add_frames(t, 6);
          start = core_cycle;
          while (!(model.target[0] == t && model.state[0] == PHY_OPEN_PENDING) && core_cycle - start < 2000)
            @(posedge core_clk);
          @(posedge link_clk);
          link.held.delete(t);
          wait_core(k);
          #0.05;
          link_reset_assert();
          #(RESET_MIN);
          link_reset_release();
          for (int p = 0; p < PHYS; p++)
            link.up[p] = 1'b1;
          wait_ready(16'hFFFF, 3000);
          wait_drained(6000, $sformatf("link reset %0d cycles into a crossing", k));
          wait_idle(2000);
        end

        // Register port reset in each reg_clk cycle of an access
        for (int k = 0; k < 10; k++) begin
          fork
            csr_access(1'b1, REG_SAS + 16'(2 * 400), 32'hA000_0000 | k, data, done);
          join_none
          @(posedge reg_clk);
          repeat (k)
            @(posedge reg_clk);
          #1.3;
          reg_reset_assert();
          #(RESET_MIN);
          reg_reset_release();
          while (csr_busy)
            @(posedge reg_clk);
          csr_write_reg(REG_SAS + 16'(2 * 400), 32'hB000_0000 | k);
          csr_expect(REG_SAS + 16'(2 * 400), 32'hB000_0000 | k, 32'hFFFF_FFFF,
                     $sformatf("SAS after register port reset %0d cycles into an access", k));
        end

        // Core reset in each cycle of a register access and of an event crossing
        for (int k = 0; k < 6; k++) begin
          target_mask[320 + k] = 4'b0010;
          link.held[320 + k] = 1'b1;
          add_frames(320 + k, 3);
          start = core_cycle;
          while (!(model.target[4] == 320 + k && model.state[4] == PHY_OPEN_PENDING) && core_cycle - start < 2000)
            @(posedge core_clk);
          fork
            csr_access(1'b1, REG_SAS + 16'(2 * 401), 32'hC000_0000 | k, data, done);
          join_none
          @(posedge reg_clk);
          link.held.delete(320 + k);
          repeat (k)
            @(posedge reg_clk);
          wait_core(k);
          #0.09;
          core_reset_assert();
          #(RESET_MIN);
          core_reset_release();
          while (csr_busy)
            @(posedge reg_clk);
          csr_expect(REG_SAS + 16'(2 * 401), 32'hC000_0000 | k, 32'hFFFF_FFFF,
                     $sformatf("SAS write over a core reset %0d cycles into it", k));
          wait_init(6000);
          wait_ready(16'hFFFF, 3000);
          add_frames(320 + k, 2);
          wait_drained(4000, $sformatf("core reset %0d cycles into a crossing", k));
          wait_idle(2000);
        end
        check_rest("after the reset sweep");
      end
    join
  endtask

  // Run 6: pool exhaustion with appends to a held target
  task automatic test_exhaust();
    bit [31:0] data;
    int t;
    longint start;
    fork
      begin
        startup(16'h0FFF);
        configure(16'd64, 20'd20000, 24'h004011);
        prepare_target(7);
        prepare_targets(1024, 250, 4);
        prepare_targets(48, 16, 1);

        // Set one eligibility row for ports 0 and 3, then clear half of it by grants on port 0.
        // Port 3 has no ready phy until the end of the run, so its grants in this row come from
        // the row as stored tens of thousands of cycles earlier, long past any write bypass.
        for (int i = 0; i < 16; i++) begin
          target_mask[48 + i] = (i % 2 == 0) ? 4'b1000 : 4'b1001;
          add_frame(48 + i);
        end
        wait_source_empty(200);
        start = core_cycle;
        for (int i = 1; i < 16; i += 2)
          while (model.queued(48 + i) > 0 && core_cycle - start < 2000)
            @(posedge core_clk);
        wait_idle(2000);

        // Fill the pool with frames for targets that only port 3 reaches
        for (int i = 0; i < 1008; i++) begin
          t = 1024 + (i % 250) * 4;
          target_mask[t] = 4'b1000;
          add_frame(t);
        end
        wait_source_empty(4000);
        wait_core(50);
        csr_read_reg(REG_FREE_COUNT, data, 1'b1);

        // Stream a held target through the last free descriptors
        target_mask[7] = 4'b0001;
        disp_ready_percent = 80;
        for (int i = 0; i < 1200; i++)
          add_frame(7, 1'b0, 1'b1);
        background_reads = 1'b1;
        fork
          read_loop();
        join_none
        wait_source_empty(12000);
        $display("[%0d] desc_in_ready low for %0d cycles with the pool full", core_cycle, ready_low_cycles);
        if (ready_low_cycles == 0)
          error("pool never reached exhaustion");

        // Appends while the holding phy drains and closes
        offer_percent = 30;
        for (int i = 0; i < 600; i++)
          add_frame(7, $urandom_range(9, 0) == 0, $urandom_range(3, 0) == 0);
        wait_source_empty(12000);
        offer_percent = 100;
        background_reads = 1'b0;
        wait_core(300);

        // Fill the pool completely, then drain it
        for (int i = 0; i < 40; i++)
          add_frame(1024 + 4 * i);
        wait_core(200);
        if (model.outstanding != POOL_DEPTH)
          error($sformatf("%0d descriptors outstanding with input waiting, expected the full pool", model.outstanding));
        csr_read_reg(REG_FREE_COUNT, data, 1'b1);
        disp_ready_percent = 100;
        for (int p = 12; p < 16; p++)
          link.up[p] = 1'b1;
        phys_up(16'hF000);
        wait_drained(40000, "full pool");
        wait_idle(3000);
        for (int i = 0; i < 16; i++)
          if (model.target_opened[48 + i] != 1)
            error($sformatf("target %0d of the stored row opened %0d times, expected once", 48 + i,
                            model.target_opened[48 + i]));
        $display("[%0d] stored eligibility row checked, port 3 granted it up to %0d cycles after it was written", core_cycle,
                 core_cycle - start);
        check_rest("after exhaustion");
      end
    join
  endtask

  // Run 7: arbitration fairness, summary bits and ownership
  task automatic test_arbiter();
    real interval;
    real combined;
    int gap[int];
    longint last_open[int];
    int others;
    int worst;
    int t;
    int targets[$];
    int pair_lead = 0;
    int pair_trail = 1;
    int pair_lag = 1;
    bit pair_shared = 1'b1;
    fork
      begin
        void'($value$plusargs("pair_lead=%d", pair_lead));
        void'($value$plusargs("pair_trail=%d", pair_trail));
        void'($value$plusargs("pair_lag=%d", pair_lag));
        void'($value$plusargs("pair_shared=%d", pair_shared));
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        prepare_targets(80, 16, 1);

        // Many backlogged targets in one row on one port, each connection ended by the link
        link.close_at_accept = 4'b0001;
        for (int i = 0; i < 16; i++) begin
          target_mask[80 + i] = 4'b0001;
          add_frames(80 + i, 6);
        end
        for (int q = 0; q < 4; q++) begin
          open_times[q].delete();
          open_targets[q].delete();
        end
        record_opens = 1'b1;
        wait_drained(20000, "one backlogged row");
        record_opens = 1'b0;
        link.close_at_accept = 4'b0000;
        worst = 0;
        for (int i = 0; i < open_targets[0].size(); i++) begin
          t = open_targets[0][i];
          others = 0;
          for (int j = i - 1; j >= 0 && open_targets[0][j] != t; j--)
            others++;
          if (others > worst && others != i)
            worst = others;
        end
        $display("[%0d] one row: %0d OPENs, at most %0d other grants between grants of one target", core_cycle,
                 open_targets[0].size(), worst);
        if (worst > 20)
          error($sformatf("a backlogged target waited %0d grants in its row", worst));
        if (open_targets[0].size() < 24)
          error($sformatf("only %0d grants in the backlogged row", open_targets[0].size()));
        wait_idle(2000);

        // The same row with one frame per connection by close after
        for (int i = 0; i < 16; i++)
          add_frames(80 + i, 2, 1'b1, 1'b0);
        wait_drained(20000, "close-after row");
        for (int i = 0; i < 16; i++)
          if (model.target_opened[80 + i] < 3)
            error($sformatf("target %0d granted %0d times, expected at least 3", 80 + i, model.target_opened[80 + i]));
        wait_idle(2000);

        // Decision rate with one target per row, one port and then shared ports
        pick_rounds(4'b0001, 4'b0001, 8, 40, 8, interval, combined);
        if (interval > 4.0)
          error($sformatf("one port with one target per row: %0.3f cycles per decision", interval));

        // Drain the one-port targets, so that both ports start the shared rounds on their own targets
        wait_drained(20000, "one-port pick rounds");
        wait_idle(2000);
        pick_rounds(4'b0011, 4'b0011, 56, 64, 8, interval, combined);

        // Check that two ports sharing targets together grant one target every four cycles or better.
        // A port that trails the other on the same targets can lose most of its picks, so its own rate is only printed.
        if (combined > 4.0)
          error($sformatf("two ports sharing targets: %0.3f cycles per grant of both ports together", combined));
        wait_drained(20000, "pick rounds");
        wait_idle(2000);

        // Check each port's own decision rate while it shares targets with a port that it trails
        shared_rounds(pair_lead, pair_trail, pair_lag, pair_shared, 8, interval, combined);
        wait_drained(30000, "shared rounds");
        wait_idle(2000);

        // Appends to empty targets in other rows while grants go on
        targets.delete();
        for (int k = 0; k < 24; k++) begin
          for (int i = 0; i < 12; i++)
            targets.push_back(16 * ((k * 5 + i * 11) % 128) + ((i * 7 + k) % 16));
          targets.push_back(16 * ((k * 37 + 64) % 128) + (k % 16));
        end
        prepare_unwritten(targets);
        busy_link();
        link.retry_percent = 0;
        link.pathway_percent = 0;
        link.other_retry_percent = 0;
        for (int k = 0; k < 24; k++) begin
          for (int i = 0; i < 12; i++) begin
            t = 16 * ((k * 5 + i * 11) % 128) + ((i * 7 + k) % 16);
            target_mask[t] = 4'($urandom_range(15, 1));
            add_frame(t, 1'b0, 1'b0);
          end
          wait_core(k % 8);
          t = 16 * ((k * 37 + 64) % 128) + (k % 16);
          target_mask[t] = 4'b1111;
          add_frame(t);
          wait_core(60 + k);
        end
        wait_drained(8000, "appends during grants");
        wait_idle(2000);

        // Targets on several ports under random load
        targets.delete();
        for (int i = 0; i < 512; i++)
          targets.push_back(i);
        prepare_unwritten(targets);
        for (int i = 0; i < 600; i++) begin
          t = $urandom_range(511, 0);
          target_mask[t] = 4'b1111;
          add_frame(t, $urandom_range(9, 0) == 0, 1'b0);
        end
        wait_drained(20000, "targets on every port");
        quiet_link();
        wait_idle(3000);

        // Round-robin order with one ready phy, and the decision rate when searches end in later groups
        round_robin_one_phy();
        for (int q = 0; q < 4; q++) begin
          pick_later_rows(q, 4, interval);
          if (interval > 4.0)
            error($sformatf("port %0d with searches ending on the last row of a later group: %0.3f cycles per decision",
                            q, interval));
        end
        wait_drained(20000, "later-row picks");
        wait_idle(2000);

        // Queues of three rows across clears of the same columns
        column_clears();
        wait_idle(2000);
        check_rest("after arbitration");
      end
    join
  endtask

  // Run 8: rejects, dead targets and target state
  task automatic test_reject();
    bit [31:0] data;
    int good_before;
    int good_after;
    int dead_opens;
    longint start;
    int kinds[$] = '{2, 3, 4, 5, 6, 8, 10, 15};
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        prepare_targets(600, 100, 1);
        prepare_targets(710, 8, 1);

        // Rate of other targets with and without a dead one
        link.accept_percent = 100;
        for (int t = 600; t < 700; t++)
          target_mask[t] = 4'b0001;
        traffic_targets.delete();
        for (int t = 600; t < 700; t++)
          traffic_targets.push_back(t);
        traffic_hold_percent = 0;
        traffic_close_percent = 0;
        traffic_on = 1'b1;
        fork
          traffic_loop();
        join_none
        wait_core(500);
        good_before = model.sent_count;
        wait_core(3000);
        good_before = model.sent_count - good_before;
        target_mask[650] = 4'b0001;
        link.dead[650] = REJ_NO_DEST;
        dead_opens = model.target_opened[650];
        wait_core(500);
        good_after = model.sent_count;
        wait_core(3000);
        good_after = model.sent_count - good_after;
        $display("[%0d] frames sent in 3000 cycles: %0d before the dead target, %0d with it", core_cycle,
                 good_before, good_after);
        if (good_after * 10 < good_before * 9)
          error("a dead target slows the other targets");
        traffic_on = 1'b0;
        wait_drained(20000, "dead target under load");
        wait_idle(2000);
        if (model.target_opened[650] - dead_opens > 1)
          error($sformatf("dead target opened %0d times", model.target_opened[650] - dead_opens));
        csr_expect(REG_TSTATE + 16'(2 * 650), 32'h1000_0000, 32'h1000_0000, "dead target marked failed");

        // Every fatal kind
        foreach (kinds[i]) begin
          target_mask[710 + i] = 4'(1 << (i % 4));
          link.dead[710 + i] = kinds[i];
          add_frames(710 + i, 3);
        end
        wait_drained(4000, "fatal rejects");
        add_frames(711, 2);
        wait_drained(4000, "failed target");

        // Restore a failed target
        link.dead.delete(650);
        csr_write_reg(REG_TSTATE + 16'(2 * 650), 32'h0300_0000);
        add_frames(650, 3);
        wait_drained(4000, "restored target");
        wait_idle(2000);

        // Rate written while the OPEN is outstanding, then RETRY
        write_target(760, 64'h5000_0000_0000_0760, 16'h0010, 8'h02, 4'h8, 1'b0);
        target_mask[760] = 4'b0100;
        link.held[760] = 1'b1;
        add_frames(760, 2);
        start = core_cycle;
        while (!(model.target[8] == 760 && model.state[8] == PHY_OPEN_PENDING) && core_cycle - start < 2000)
          @(posedge core_clk);
        csr_write_reg(REG_TSTATE + 16'(2 * 760), 32'h0B03_0100);
        link.answer_now(8, 8'h20);
        wait_core(20);
        csr_read_reg(REG_TSTATE + 16'(2 * 760 + 1), data);
        if (!data[0] || data[9:6] != 4'b0100)
          error($sformatf("TSTATE_B of a target in backoff reads %h", data));
        csr_expect(REG_TSTATE + 16'(2 * 760), 32'h0B03_0140, 32'h1FFF_FFFF, "target state after a write and RETRY");
        link.held.delete(760);

        // Pathway blocked count and wait time saturate
        write_target(761, 64'h5000_0000_0000_0761, 16'h7FF0, 8'hFE, 4'h9, 1'b0);
        target_mask[761] = 4'b1000;
        link.held[761] = 1'b1;
        add_frames(761, 1);
        start = core_cycle;
        while (!(model.target[12] == 761 && model.state[12] == PHY_OPEN_PENDING) && core_cycle - start < 2000)
          @(posedge core_clk);
        link.answer_now(12, 8'h20);
        while (!(model.target[12] == 761 && model.state[12] == PHY_OPEN_PENDING) && core_cycle - start < 12000)
          @(posedge core_clk);
        link.answer_now(12, 8'h21);
        while (!(model.target[12] == 761 && model.state[12] == PHY_OPEN_PENDING) && core_cycle - start < 24000)
          @(posedge core_clk);
        link.answer_now(12, 8'h21);
        while (!(model.target[12] == 761 && model.state[12] == PHY_OPEN_PENDING) && core_cycle - start < 36000)
          @(posedge core_clk);
        link.held.delete(761);
        link.answer_now(12, 8'h10);
        wait_drained(20000, "saturating target state");
        wait_idle(2000);
        csr_expect(REG_TSTATE + 16'(2 * 761), 32'h0900_0000, 32'h1FFF_FFFF, "target state cleared by OPEN_ACCEPT");
        every_phy_rejects();
        check_rest("after rejects");
      end
    join
  endtask

  // Run 9: 1,024 targets in backoff at once
  task automatic test_backoff();
    longint start;
    int targets[$];
    bit [31:0] data;
    int t;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        for (int i = 0; i < 1024; i++)
          targets.push_back(2 * i + (i / 64) % 2);
        prepare_list(targets);
        link.reject_all_kind = REJ_RETRY;
        for (int i = 0; i < 1024; i++)
          add_frame(2 * i + (i / 64) % 2);
        start = core_cycle;
        while (model.backoff_count < 1024 && core_cycle - start < 12000)
          @(posedge core_clk);
        $display("[%0d] %0d targets in backoff at once (peak %0d)", core_cycle, model.backoff_count, model.backoff_peak);
        if (model.backoff_count < 1024)
          error($sformatf("only %0d targets in backoff at once", model.backoff_count));
        wait_core(2000);
        link.reject_all_kind = -1;
        link.retry_percent = 2;
        link.pathway_percent = 2;
        wait_drained(40000, "targets back from backoff");
        if (model.outstanding > 0) begin
          for (int i = 0; i < TARGETS; i++)
            if (model.queued(i) > 0) begin
              csr_read_reg(REG_TSTATE + 16'(2 * i + 1), data);
              $display("[%0d] target %0d stranded: TSTATE_B %h (in backoff %0b, expiry %0d)", core_cycle, i, data,
                       data[0], data[5:1]);
            end
          prepare_target(1);
          link.reject_all_kind = REJ_RETRY;
          target_mask[1] = 4'b0001;
          add_frame(1);
          start = core_cycle;
          while (!model.in_backoff[1] && core_cycle - start < 3000)
            @(posedge core_clk);
          link.reject_all_kind = -1;
          csr_read_reg(REG_TSTATE + 16'(2 * 1 + 1), data);
          $display("[%0d] fresh RETRY: TSTATE_B %h, expiry %0d", core_cycle, data, data[5:1]);
          t = model.oldest_frame_target();
          for (int i = 0; i < 3; i++) begin
            csr_read_reg(REG_TSTATE + 16'(2 * t + 1), data);
            $display("[%0d] target %0d stranded: TSTATE_B %h (in backoff %0b, expiry %0d, ports %b)", core_cycle, t,
                     data, data[0], data[5:1], data[9:6]);
            wait_core(3000);
          end
        end
        quiet_link();
        wait_idle(3000);
        check_rest("after backoff");
      end
    join
  endtask

  // Run 10: close conditions
  task automatic test_close();
    bit [31:0] data;
    longint start;
    int phy;
    int owed;
    int t;
    string ending;
    fork
      begin
        // Shift through the chains with every domain in reset, before the reset is timed
        check_scan_ends();
        startup(16'hFFFF);
        check_config_registers();
        check_sas_banks();
        configure(16'd100, 20'd300, 24'h004011);
        prepare_targets(900, 7, 1);
        prepare_targets(920, 31, 1);

        // Empty queue, close after, hold
        target_mask[900] = 4'b0001;
        add_frames(900, 3);
        wait_drained(2000, "empty queue close");
        target_mask[901] = 4'b0010;
        add_frame(901);
        add_frame(901, 1'b1, 1'b0);
        add_frames(901, 3);
        wait_drained(2000, "close after");
        if (model.target_opened[901] != 2)
          error($sformatf("close-after target opened %0d times, expected 2", model.target_opened[901]));

        // Hold, then an append on the same connection, then inactivity
        csr_write_reg(REG_INACT_TIME, 32'd2000);
        target_mask[902] = 4'b0100;
        add_frame(902, 1'b0, 1'b1);
        wait_drained(2000, "hold");
        wait_core(40);
        csr_read_reg(REG_PHY_STATUS + 16'd8, data);
        if (!data[0] || data[11:1] != 11'd902)
          error($sformatf("PHY_STATUS[8] reads %h while it holds target 902", data));
        add_frame(902, 1'b0, 1'b1);
        wait_drained(2000, "append to a held connection");
        if (model.target_opened[902] != 1)
          error($sformatf("held target opened %0d times, expected 1", model.target_opened[902]));
        csr_write_reg(REG_INACT_TIME, 32'd100);
        for (int i = 0; i < 6; i++) begin
          link.inject(8, 8'h50);
          wait_core(60);
        end
        wait_idle(2000);

        // Maximum connect time
        target_mask[903] = 4'b1000;
        for (int i = 0; i < 40; i++) begin
          add_frame(903, 1'b0, 1'b1);
          wait_core(20);
        end
        wait_drained(4000, "maximum connect time");
        wait_idle(2000);
        if (model.close_reason[3] == 0)
          error("no close at the maximum connect time");

        // CLOSED and BREAK from the link, and PHY_STATUS down
        configure(16'd100, 20'd20000, 24'h004011);
        disp_ready_percent = 15;
        target_mask[904] = 4'b0001;
        add_frames(904, 120);
        wait_source_empty(400);
        for (int kind = 0; kind < 3; kind++) begin
          phy = -1;
          start = core_cycle;
          while (phy < 0 && core_cycle - start < 3000) begin
            @(posedge core_clk);
            for (int p = 0; p < 4; p++)
              if (model.state[p] == PHY_OPEN && model.target[p] == 904 && core_cycle - model.accept_cycle[p] > 30)
                phy = p;
          end
          if (phy < 0) begin
            error("no open connection to close from the link");
            break;
          end
          link.clear_phy(phy);
          link.inject(phy, kind == 0 ? 8'h30 : kind == 1 ? 8'h40 : 8'h60);
          wait_core(20);
        end
        wait_core(100);
        csr_read_reg(REG_STATUS, data);
        $display("[%0d] phy ready flags %b after PHY_STATUS down", core_cycle, data[17:2]);
        disp_ready_percent = 100;
        wait_drained(4000, "link-side close");
        wait_idle(2000);
        phys_up(16'h000F);
        for (int p = 0; p < 4; p++)
          link.up[p] = 1'b1;
        wait_core(50);
        csr_read_reg(REG_STATUS, data, 1'b1);
        if (model.link_closes < 3)
          error($sformatf("only %0d connections closed by the link", model.link_closes));

        // OPEN ended without an answer by PHY_STATUS down, then by BREAK
        for (int kind = 0; kind < 2; kind++) begin
          t = 905 + kind;
          owed = model.owed_cancels;
          target_mask[t] = 4'b0010;
          link.held[t] = 1'b1;
          add_frames(t, 5);
          phy = -1;
          start = core_cycle;
          while (phy < 0 && core_cycle - start < 2000) begin
            @(posedge core_clk);
            for (int p = 4; p < 8; p++)
              if (model.state[p] == PHY_OPEN_PENDING && model.target[p] == t)
                phy = p;
          end
          if (phy < 0) begin
            error($sformatf("no OPEN pending for target %0d", t));
            break;
          end
          wait_core(20);
          ending = kind == 0 ? "PHY_STATUS down" : "BREAK";
          $display("[%0d] %s on phy %0d while its OPEN for target %0d is pending", core_cycle, ending, phy, t);
          link.clear_phy(phy);
          link.inject(phy, kind == 0 ? 8'h60 : 8'h40);
          link.held.delete(t);
          wait_drained(4000, "requeue after an OPEN without an answer");
          wait_idle(2000);

          // Bring the link up again and open the same phy
          if (kind == 0) begin
            link.up[phy] = 1'b1;
            phys_up(16'(1 << phy));
          end
          wait_ready(16'(1 << phy), 3000);
          add_frames(t, 3);
          wait_drained(4000, "phy reopened after its CANCEL");
          wait_idle(2000);
          if (model.owed_cancels != owed + 1)
            error($sformatf("%0d CANCEL on phy %0d after its OPEN for target %0d ended without an answer, expected 1",
                            model.owed_cancels - owed, phy, t));
        end

        // Backpressure on the dispatch bus during connections
        disp_ready_percent = 30;
        for (int i = 0; i < 200; i++)
          add_frame(920 + $urandom_range(30, 0), $urandom_range(9, 0) == 0, $urandom_range(9, 0) == 0);
        wait_drained(8000, "backpressure");
        disp_ready_percent = 100;
        wait_idle(2000);
        event_pairs();
        release_order();
        model.summary();
        if (model.close_reason[0] == 0 || model.close_reason[1] == 0 || model.close_reason[2] == 0)
          error("a close condition was not reached");
        check_rest("after close conditions");
      end
    join
  endtask

  // Run 11: response time of the waits for an answer to OPEN, CLOSE and CANCEL
  task automatic test_response();
    bit [31:0] data;
    longint began;
    longint closed;
    longint reopened;
    longint injected;
    longint ended;
    longint cancels[$];
    longint open_ends[$];
    longint sent_before;
    longint opened[PHYS];
    longint first[PHYS];
    longint second[PHYS];
    int held_target[PHYS];
    int phy;
    int phys[2];
    int t;
    fork
      begin
        startup(16'hFFFF);
        configure(16'd64, 20'd8000, 24'h004011);
        prepare_targets(1700, 42, 1);

        // Check the reset values and the writable bits
        csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after reset");
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after reset");
        csr_write_reg(REG_RSP_TIME, 32'hFFFF_FFFF);
        csr_expect(REG_RSP_TIME, 32'h0000_001F, 32'hFFFF_FFFF, "RSP_TIME after a write of ones");
        csr_write_reg(REG_RSP_TIMEOUT, 32'hFFFF_FFFF);
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after a write of ones");
        csr_write_reg(16'h0008, 32'hFFFF_FFFF);
        csr_expect(16'h0008, 32'h0, 32'hFFFF_FFFF, "unlisted address after the response time registers");
        csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));

        // OPEN without an answer on phy 8, the lowest idle phy of port 2, and its CANCEL without an answer
        t = 1700;
        target_mask[t] = 4'b0100;
        link.held[t] = 1'b1;
        link.silent[8] = 1'b1;
        add_frames(t, 3);
        await_open(t, core_cycle, 2000, "OPEN without an answer", began, phy);
        if (phy != 8)
          error($sformatf("OPEN for target %0d on phy %0d, expected phy 8", t, phy));
        csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd7, 11'(t), 1'b1}, 32'hFFFF_FFFF,
                   "phy 8 waits for the answer to its OPEN");
        await_command(8, CMD_CANCEL, began, 1000, "OPEN without an answer", ended);
        check_response("OPEN without an answer on phy 8 to its CANCEL", began, ended, RESPONSE_UNITS, COMMAND_ALLOWANCE);
        open_ends.push_back(ended);
        cancels.push_back(ended);

        // Check that the target is granted again at once, while phy 8 waits for the CLOSED of its CANCEL
        await_open(t, began, 200, "target of an OPEN without an answer", reopened, phy);
        check_response("OPEN without an answer on phy 8 to the next OPEN of its target", began, reopened,
                       RESPONSE_UNITS, GRANT_ALLOWANCE);
        if (phy == 8)
          error($sformatf("target %0d opened again on phy 8, which waits for the CLOSED of its CANCEL", t));

        // Send a late OPEN_ACCEPT to phy 8, then answer the OPEN on the other phy
        sent_before = phy_sent[8];
        link.inject(8, 8'h10);
        wait_core(30);
        link.held.delete(t);
        csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd2, 12'h0}, 32'h0000_F001,
                   "phy 8 ignores a late OPEN_ACCEPT while it waits for the CLOSED of its CANCEL");

        // Check that CANCEL goes out again at each response time, and that a new n applies from the next wait
        await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
        check_response("CANCEL without an answer on phy 8", cancels[$], ended, RESPONSE_UNITS, COMMAND_ALLOWANCE);
        cancels.push_back(ended);
        csr_write_reg(REG_RSP_TIME, short_response(0));
        await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
        check_response("CANCEL wait on phy 8 begun before RSP_TIME was written with n = 0", cancels[$], ended,
                       RESPONSE_UNITS, COMMAND_ALLOWANCE);
        cancels.push_back(ended);
        for (int i = 0; i < 2; i++) begin
          await_command(8, CMD_CANCEL, cancels[$], 1000, "CANCEL without an answer", ended);
          check_response("CANCEL without an answer on phy 8, n = 0 acting as 1", cancels[$], ended, 1,
                         COMMAND_ALLOWANCE);
          cancels.push_back(ended);
        end
        cancels.delete(0);
        check_unit_phase("CANCEL sent again on phy 8", cancels);

        // Send a late CLOSED, which must end the CANCEL wait under way
        link.inject(8, 8'h30);
        wait_core(2 * SHORT_UNIT + 64);
        ended = command_after(8, CMD_CANCEL, cancels[$]);
        if (ended >= 0)
          error($sformatf("CANCEL on phy 8 %0d cycles after a late CLOSED met its CANCEL wait", ended - cancels[$]));
        csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd3, 12'h0}, 32'h0000_F001, "phy 8 idle after a late CLOSED");
        link.silent[8] = 1'b0;
        csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS + 1));

        // Check that a write of 0 keeps the flag and a write of 1 clears it
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after its OPEN and CANCEL waits ended");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after a write of 0");
        csr_write_reg(REG_RSP_TIMEOUT, 32'hFFFF_FEFF);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after a write of 1 to every other bit");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0100);
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flag of phy 8 after a write of 1");
        wait_drained(3000, "frames after an OPEN without an answer");
        wait_idle(2000);
        if (phy_sent[8] != sent_before)
          error($sformatf("phy 8 sent %0d frames after a late OPEN_ACCEPT", phy_sent[8] - sent_before));

        // CLOSE without an answer on phy 8, with frames appended while it waits
        t = 1701;
        target_mask[t] = 4'b0100;
        add_frame(t, 1'b0, 1'b1);
        await_open(t, core_cycle, 2000, "CLOSE without an answer", began, phy);
        if (phy != 8)
          error($sformatf("OPEN for target %0d on phy %0d, expected phy 8", t, phy));
        link.silent[8] = 1'b1;
        await_command(8, CMD_CLOSE, began, 2000, "CLOSE without an answer", closed);
        link.held[t] = 1'b1;
        add_frames(t, 2);
        csr_expect(REG_PHY_STATUS + 16'd8, {16'h0, 4'd10, 11'(t), 1'b1}, 32'hFFFF_FFFF,
                   "phy 8 waits for the answer to its CLOSE");

        // Check that the target is granted again at the response time, again to phy 8
        await_open(t, closed, 1000, "CLOSE without an answer", reopened, phy);
        check_response("CLOSE without an answer on phy 8 to the next OPEN of its target", closed, reopened,
                       RESPONSE_UNITS + 1, GRANT_ALLOWANCE);
        if (phy != 8)
          error($sformatf("target %0d opened again on phy %0d after the CLOSE wait of phy 8, expected phy 8", t, phy));
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "flag of phy 8 after its CLOSE wait ended");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0100);

        // Send a late CLOSED, which must end the OPEN sent since
        link.silent[8] = 1'b0;
        link.clear_phy(8);
        link.inject(8, 8'h30);
        injected = core_cycle;
        await_command(8, CMD_CANCEL, reopened, 200, "late CLOSED meeting an OPEN", ended);
        if (ended >= 0 && ended - injected > 64)
          error($sformatf("CANCEL on phy 8 %0d cycles after a late CLOSED was sent, expected the CLOSED to end its OPEN",
                          ended - injected));
        link.held.delete(t);
        wait_drained(3000, "frames after a CLOSE without an answer");
        wait_idle(2000);
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after a late CLOSED ended an OPEN");
        $display("[%0d] late CLOSED on phy 8 ended its OPEN, CANCEL %0d cycles after the CLOSED was sent", core_cycle,
                 ended - injected);

        // OPEN without an answer on phys 4 and 12 together
        csr_write_reg(REG_RSP_TIME, short_response(RESPONSE_UNITS));
        began = core_cycle;
        for (int i = 0; i < 2; i++) begin
          t = 1702 + i;
          target_mask[t] = i == 0 ? 4'b0010 : 4'b1000;
          link.held[t] = 1'b1;
          add_frames(t, 2);
        end
        for (int i = 0; i < 2; i++) begin
          t = 1702 + i;
          await_open(t, began, 2000, "OPEN without an answer on two phys", reopened, phys[i]);
          if (phys[i] != 4 + 8 * i)
            error($sformatf("OPEN for target %0d on phy %0d, expected phy %0d", t, phys[i], 4 + 8 * i));
          await_command(phys[i], CMD_CANCEL, reopened, 1000, "OPEN without an answer on two phys", ended);
          check_response($sformatf("OPEN without an answer on phy %0d to its CANCEL", phys[i]), reopened, ended,
                         RESPONSE_UNITS, COMMAND_ALLOWANCE);
          open_ends.push_back(ended);
        end
        check_unit_phase("CANCEL after an OPEN without an answer", open_ends);
        link.held.delete(1702);
        link.held.delete(1703);
        wait_drained(3000, "frames after OPENs without an answer on two phys");
        wait_idle(2000);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_1010, 32'hFFFF_FFFF, "flags of phys 4 and 12");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_0010);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_1000, 32'hFFFF_FFFF, "flag of phy 12 after a write of 1 to bit 4");

        // OPEN and then CANCEL without an answer on every phy, ended by a late CLOSED
        // The phys' commands meet on the bus, which takes one in each cycle, so each is allowed a cycle per phy.
        began = core_cycle;
        link.silent = '1;
        for (int p = 0; p < PHYS; p++) begin
          t = 1710 + p;
          target_mask[t] = 4'(1 << (p / 4));
          add_frames(t, 2);
        end
        for (int p = 0; p < PHYS; p++)
          await_command(p, CMD_OPEN, began, 2000, "OPEN without an answer on every phy", opened[p]);
        for (int p = 0; p < PHYS; p++) begin
          await_command(p, CMD_CANCEL, opened[p], 1000, "OPEN without an answer on every phy", first[p]);
          check_response($sformatf("OPEN without an answer on phy %0d of 16 to its CANCEL", p), opened[p], first[p],
                         RESPONSE_UNITS, COMMAND_ALLOWANCE + PHYS);
        end
        for (int p = 0; p < PHYS; p++) begin
          await_command(p, CMD_CANCEL, first[p], 1000, "CANCEL without an answer on every phy", second[p]);
          check_response($sformatf("CANCEL without an answer on phy %0d of 16", p), first[p], second[p],
                         RESPONSE_UNITS, COMMAND_ALLOWANCE + PHYS);
        end
        for (int p = 0; p < PHYS; p++)
          link.inject(p, 8'h30);
        link.silent = '0;
        wait_core(2 * SHORT_UNIT + 64);
        for (int p = 0; p < PHYS; p++)
          if (command_after(p, CMD_CANCEL, second[p]) >= 0)
            error($sformatf("CANCEL on phy %0d after a late CLOSED met its CANCEL wait", p));
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "flags after OPEN and CANCEL waits on every phy");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_5555);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_AAAA, 32'hFFFF_FFFF, "flags after a write of 1 to every even bit");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_AAAA);
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flags after a write of 1 to every odd bit");
        wait_drained(3000, "frames after OPENs without an answer on every phy");
        wait_idle(2000);

        // CLOSE without an answer on every phy, with a frame appended while each waits
        // The releases that follow are served one at a time, so each OPEN is allowed four cycles per phy.
        began = core_cycle;
        for (int p = 0; p < PHYS; p++) begin
          t = 1726 + p;
          target_mask[t] = 4'(1 << (p / 4));
          add_frame(t, 1'b0, 1'b1);
        end
        for (int p = 0; p < PHYS; p++) begin
          await_command(p, CMD_OPEN, began, 2000, "CLOSE without an answer on every phy", opened[p]);
          link.silent[p] = 1'b1;
          held_target[p] = model.target[p];
        end
        for (int p = 0; p < PHYS; p++) begin
          await_command(p, CMD_CLOSE, opened[p], 2000, "CLOSE without an answer on every phy", first[p]);
          add_frame(held_target[p]);
        end
        link.silent = '0;
        for (int p = 0; p < PHYS; p++) begin
          await_open(held_target[p], first[p], 1000, "CLOSE without an answer on every phy", second[p], phy);
          check_response($sformatf("CLOSE without an answer on phy %0d of 16 to the next OPEN of its target", p),
                         first[p], second[p], RESPONSE_UNITS, GRANT_ALLOWANCE + 4 * PHYS);
        end
        wait_drained(3000, "frames after CLOSEs without an answer on every phy");
        wait_idle(2000);
        csr_expect(REG_RSP_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "flags after CLOSE waits on every phy");
        csr_write_reg(REG_RSP_TIMEOUT, 32'h0000_FFFF);
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "flags after a write of 1 to every bit");

        // Check that a core reset clears the flags and the response time
        core_reset_assert();
        #(RESET_MIN);
        core_reset_release();
        wait_init(6000);
        csr_expect(REG_RSP_TIME, 32'h0000_000A, 32'hFFFF_FFFF, "RSP_TIME after core reset");
        csr_expect(REG_RSP_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "RSP_TIMEOUT after core reset");
        wait_ready(16'hFFFF, 3000);
        check_rest("after the response times");
      end
    join
  endtask

  // Run 12: returns of failed targets, and PHY_STATUS down against a grant
  // An OPEN shows on the bus nine cycles after its grant reaches the phy and four after the command fan-in
  // takes it, counted from the cycle in which an event delivered then leaves its FIFO.
  localparam int GRANT_TO_OPEN = 9;
  localparam int REQUEST_TO_OPEN = 4;
  localparam int SWEEP_LOW = -2;
  localparam int SWEEP_HIGH = 14;
  localparam int CROWD_ROUNDS = 48;

  int step_first_error = 0;
  string step_title = "";
  int open_offset[4];

  task automatic step_begin(input string title);
    step_title = title;
    step_first_error = model.errors;
    $display("[%0d] STEP %s", core_cycle, title);
  endtask

  task automatic step_end();
    if (model.errors == step_first_error)
      $display("[%0d] STEP %s: PASS", core_cycle, step_title);
    else
      $display("[%0d] STEP %s: FAIL, %0d errors", core_cycle, step_title, model.errors - step_first_error);
  endtask

  // Hand a frame to the input so that it is accepted in a given core cycle
  task automatic offer_at(input int t, input longint cycle, input bit close_after = 1'b0, input bit hold = 1'b0);
    while (core_cycle < cycle - 2)
      @(negedge core_clk);
    if (core_cycle != cycle - 2)
      error($sformatf("frame for target %0d planned for cycle %0d is late at cycle %0d", t, cycle, core_cycle));
    add_frame(t, close_after, hold);
  endtask

  function automatic int frames_out(int t);
    int count;
    count = 0;
    foreach (dispatch_log[i])
      if (dispatch_log[i].target == t)
        count++;
    return count;
  endfunction

  // Find the first command of a phy after a cycle, or -1
  function automatic int next_command(int p, longint after);
    foreach (command_log[p][i])
      if (command_log[p][i].cycle > after)
        return i;
    return -1;
  endfunction

  // Bring the core back after a phy that stays stuck
  task automatic recover_core(input bit [15:0] phys);
    fork
      begin
        $display("[%0d] core reset to free the phys", core_cycle);
        core_reset_assert();
        #(RESET_MIN);
        core_reset_release();
        wait_init(6000);
        wait_ready(phys, 3000);
        configure(16'hFFFF, 20'd400, 24'h004011);
        csr_write_reg(REG_RSP_TIME, 32'h0000_0012);
      end
    join
  endtask

  // Return five frames of a failed target on phy 0, the third with close after or with hold
  task automatic return_five(input string what, input int t, input int kind, input bit hold);
    bit [31:0] data;
    bit [63:0] expected[$];
    bit [4:0] status;
    int index;
    longint start;
    fork
      begin
        status = kind < 0 ? 5'h1F : {1'b1, 4'(kind)};
        target_mask[t] = 4'b0001;
        if (kind >= 0)
          link.dead[t] = kind;
        dispatch_log.delete();
        for (int i = 0; i < 5; i++) begin
          add_frame(t, i == 2 && !hold, i == 2 && hold);
          expected.push_back(source[$][63:0]);
        end

        // Wait for the return
        start = core_cycle;
        while (frames_out(t) < 5 && core_cycle - start < 1000)
          @(posedge core_clk);
        wait_core(100);
        if (frames_out(t) < 5)
          error($sformatf("%s: %0d of 5 frames of failed target %0d returned, the rest stay queued: a return runs to its end, close after ends a connection only",
                          what, frames_out(t), t));
        index = 0;
        foreach (dispatch_log[i]) begin
          if (dispatch_log[i].target != t)
            continue;
          if (dispatch_log[i].status != status || dispatch_log[i].phy != 0)
            error($sformatf("%s: frame %0d of target %0d left phy %0d with status %h, expected phy 0 and status %h",
                            what, index, t, dispatch_log[i].phy, dispatch_log[i].status, status));
          if (index < 5 && dispatch_log[i].descriptor != expected[index])
            error($sformatf("%s: frame %0d of target %0d is %h, expected %h in append order", what, index, t,
                            dispatch_log[i].descriptor, expected[index]));
          index++;
        end

        // Check that phy 0 is idle and that every descriptor is free
        csr_read_reg(REG_PHY_STATUS, data);
        if (data[15:12] != 4'd3 || data[0])
          error($sformatf("%s: PHY_STATUS[0] reads state %0d, holding %0b target %0d, after the return: a phy is idle (state 3) once a return has ended",
                          what, data[15:12], data[0], data[11:1]));
        csr_read_reg(REG_FREE_COUNT, data);
        if (data[10:0] != 11'(POOL_DEPTH))
          error($sformatf("%s: FREE_COUNT reads %0d after the return, expected %0d", what, data[10:0], POOL_DEPTH));

        // Check that a later frame of the target is returned as failed
        if (model.outstanding == 0) begin
          add_frame(t);
          start = core_cycle;
          while (frames_out(t) < 6 && core_cycle - start < 1000)
            @(posedge core_clk);
          if (frames_out(t) < 6 || dispatch_log[$].status != 5'h1F)
            error($sformatf("%s: a later frame of failed target %0d was not returned with status 1F", what, t));
          wait_core(50);
        end
        $display("[%0d] %s: %0d frames of target %0d returned, PHY_STATUS[0] state %0d, FREE_COUNT %0d", core_cycle, what,
                 frames_out(t), t, data[15:12], data[10:0]);
        if (model.outstanding != 0 || !model.all_idle())
          recover_core(16'h0001);
      end
    join
  endtask

  // Learn the cycles from the accept of a frame to its OPEN on phy 0, for each phase of the pick loop
  task automatic calibrate_open(input int t);
    longint accept;
    longint seen;
    int phy;
    fork
      begin
        for (int r = 0; r < 4; r++) begin
          wait_ready(16'h0001, 3000);
          wait_core(20);
          accept = core_cycle + 8;
          accept += (r - accept % 4 + 4) % 4;
          offer_at(t, accept);
          await_open(t, accept - 1, 500, "grant timing", seen, phy);
          if (last_accept_cycle != accept)
            error($sformatf("calibration frame accepted in cycle %0d, planned for %0d", last_accept_cycle, accept));
          open_offset[r] = int'(seen - last_accept_cycle);
          wait_drained(2000, "grant timing");
        end
        $display("[%0d] cycles from accept to OPEN on phy 0 by pick phase: %0d %0d %0d %0d", core_cycle, open_offset[0],
                 open_offset[1], open_offset[2], open_offset[3]);
      end
    join
  endtask

  // Send PHY_STATUS down to phy 0 so that it leaves its FIFO delta cycles before the OPEN that the grant of a
  // new frame would send, then bring the link up again. Return the delta reached and whether an OPEN left.
  task automatic down_against_grant(input int t, input bit failed, input int delta, input bit parity,
                                    output int reached, output bit opened);
    longint edge_cycle;
    longint accept;
    longint down;
    longint open;
    longint cancel;
    int later;
    int edges;
    bit found;
    bit [31:0] data;
    fork
      begin
        wait_ready(16'h0001, 3000);
        wait_core(20);

        // Find a link edge and an accept cycle in the pick phase that gives the delta
        found = 1'b0;
        while (!found) begin
          @(posedge link_clk);
          #0.05;
          if (link_cycle % 2 != parity)
            continue;
          edge_cycle = core_cycle;
          for (int j = 0; j < 4 && !found; j++)
            for (int r = 0; r < 4 && !found; r++) begin
              down = edge_cycle + 11 * j + 14;
              accept = down + delta - open_offset[r];
              if (accept % 4 == r && accept >= edge_cycle + 4) begin
                found = 1'b1;
                edges = 2 * j;
              end
            end
        end
        dispatch_log.delete();
        fork
          offer_at(t, accept);
          begin
            repeat (edges)
              @(posedge link_clk);
            #0.05;
            link.inject(0, 8'h60);
          end
        join
        wait_core(int'(down - core_cycle) + 60);
        reached = int'(last_accept_cycle + open_offset[last_accept_cycle % 4] - down_delivery[0]);
        open = command_after(0, CMD_OPEN, last_accept_cycle);
        cancel = open >= 0 ? command_after(0, CMD_CANCEL, open) : -1;
        opened = open >= 0;

        // Check the outcome of the down at this delta
        if (reached > REQUEST_TO_OPEN && open >= 0)
          error($sformatf("OPEN for target %0d on phy 0 %0d cycles after PHY_STATUS down left its FIFO (delta %0d): a grant whose phy is no longer ready is released without an OPEN",
                          t, open - down_delivery[0], reached));
        if (reached > REQUEST_TO_OPEN && frames_out(t) > 0)
          error($sformatf("target %0d returned on phy 0 after PHY_STATUS down left its FIFO at delta %0d: a grant whose phy is no longer ready is released",
                          t, reached));
        if (reached <= REQUEST_TO_OPEN && !failed && open >= 0) begin
          later = next_command(0, open);
          if (later < 0 || command_log[0][later].opcode != CMD_CANCEL)
            error($sformatf("OPEN for target %0d left as PHY_STATUS down reached phy 0 (delta %0d), and no CANCEL follows it: the phy sends CANCEL as soon as it has released the target",
                            t, reached));
        end
        if (model.queued(t) != (failed && reached <= REQUEST_TO_OPEN ? 0 : 1))
          error($sformatf("target %0d has %0d frames queued %0d cycles after PHY_STATUS down at delta %0d", t,
                          model.queued(t), core_cycle - down_delivery[0], reached));

        // Bring the link up and let the frame go
        $display("[%0d] down at delta %0d (planned %0d, link edge parity %0d): accept %0d, down %0d, then OPEN %0d, CANCEL %0d, return %0d",
                 core_cycle, reached, delta, parity, last_accept_cycle, down_delivery[0],
                 open >= 0 ? open - down_delivery[0] : -1, cancel >= 0 ? cancel - down_delivery[0] : -1,
                 dispatch_log.size() > 0 ? dispatch_log[0].cycle - down_delivery[0] : -1);
        link.up[0] = 1'b1;
        link.inject(0, 8'h61);
        wait_drained(2000, "frame after the down");
        csr_read_reg(REG_RSP_TIMEOUT, data);
        if (data[0]) begin
          error($sformatf("RSP_TIMEOUT[0] set after PHY_STATUS down at delta %0d: phy 0 waited for the answer to an OPEN that its link could not take",
                          reached));
          csr_write_reg(REG_RSP_TIMEOUT, 32'h1);
        end
      end
    join
  endtask

  // Sweep the down over the grant of one target, cycle by cycle and on both link edge phases
  task automatic sweep_grant(input string what, input int t, input bit failed);
    int reached;
    bit opened;
    int between;
    int at_grant;
    int opens;
    fork
      begin
        between = 0;
        at_grant = 0;
        opens = 0;
        for (int delta = SWEEP_LOW; delta <= SWEEP_HIGH; delta++)
          for (int parity = 0; parity < 2; parity++) begin
            down_against_grant(t, failed, delta, 1'(parity), reached, opened);
            if (reached > REQUEST_TO_OPEN && reached <= GRANT_TO_OPEN)
              between++;
            if (reached == GRANT_TO_OPEN)
              at_grant++;
            if (opened)
              opens++;
          end
        $display("[%0d] %s: %0d points, %0d with the down between grant and OPEN request, %0d in the grant cycle, %0d OPEN",
                 core_cycle, what, 2 * (SWEEP_HIGH - SWEEP_LOW + 1), between, at_grant, opens);
        if (at_grant == 0)
          error($sformatf("%s: no sweep point put PHY_STATUS down in the cycle of the grant", what));
      end
    join
  endtask

  // Hold a connection on each of phys 0 to 14, answered at one link edge so that all close at MAX_CONNECT in one
  // cycle, and open targets A and B on phy 15 meanwhile. PHY_STATUS down for phy 15 comes down_edges link
  // cycles after the answers are sampled, later by shift ns, and up follows at the next link edge.
  task automatic crowded_round(input int round, input int target_a, input int target_b, input int offer_after,
                               input int down_edges, input real shift, output longint open_a, output longint down,
                               output longint accepted, output int closes_before, output int closes_after,
                               output bit abandoned);
    longint start;
    longint up;
    bit all;
    int t;
    int later;
    fork
      begin
        for (int p = 0; p < 15; p++) begin
          t = 1960 + p;
          target_mask[t] = 4'(1 << (p / 4));
          link.held[t] = 1'b1;
          add_frame(t, 1'b0, 1'b1);
        end
        start = core_cycle;
        do begin
          @(posedge core_clk);
          all = 1'b1;
          for (int p = 0; p < 15; p++)
            if (model.state[p] != PHY_OPEN_PENDING)
              all = 1'b0;
        end while (!all && core_cycle - start < 2000);
        if (!all)
          error($sformatf("round %0d: phys 0 to 14 do not all wait for an answer", round));

        // Answer every OPEN at one edge
        @(posedge link_clk);
        #0.05;
        for (int p = 0; p < 15; p++) begin
          link.answer_now(p, 8'h10);
          link.held.delete(1960 + p);
        end
        repeat (2)
          @(posedge link_clk);
        #0.05;
        accepted = core_cycle + 3;
        link_stretch = shift;
        down = -1;
        fork
          begin
            offer_at(target_a, accepted + offer_after);
            offer_at(target_b, accepted + offer_after + 2);
          end
          if (down_edges > 0) begin
            repeat (down_edges - 2)
              @(posedge link_clk);
            #0.05;
            link.inject(15, 8'h60);
            @(posedge link_clk);
            #0.05;
            link.inject(15, 8'h61);
          end
        join
        wait_core(int'(accepted + 500 - core_cycle));
        abandoned = 1'b0;
        if (down_edges > 0) begin
          down = down_delivery[15];
          up = up_delivery[15];
        end
        open_a = -1;
        foreach (command_log[15][i])
          if (command_log[15][i].cycle > accepted && command_log[15][i].opcode == CMD_OPEN
              && command_log[15][i].target == target_a && open_a < 0)
            open_a = command_log[15][i].cycle;
        closes_before = 0;
        closes_after = 0;
        for (int p = 0; p < 15; p++)
          foreach (command_log[p][i])
            if (command_log[p][i].cycle > accepted && command_log[p][i].opcode == CMD_CLOSE) begin
              if (command_log[p][i].cycle < open_a)
                closes_before++;
              else
                closes_after++;
            end

        // Check that an OPEN too early for a grant after the up is followed by CANCEL, since the fan-in took it no
        // later than the down's cycle
        if (down > 0 && open_a >= 0 && open_a < up + READY_TO_OPEN) begin
          abandoned = 1'b1;
          later = next_command(15, open_a);
          if (later < 0 || command_log[15][later].opcode != CMD_CANCEL)
            error($sformatf("round %0d: OPEN for target %0d left phy 15 %0d cycles after PHY_STATUS down reached it and %0d after up, too early for a new grant, and its next command is %s for target %0d: the phy sends CANCEL before its next OPEN",
                            round, target_a, open_a - down, open_a - up,
                            later < 0 ? "none" : command_name(command_log[15][later].opcode),
                            later < 0 ? -1 : command_log[15][later].target));
        end
        wait_drained(3000, $sformatf("round %0d", round));
        wait_idle(2000);

        // Put the link clock back on its phase against the core clock
        if (shift > 0.0) begin
          @(posedge link_clk);
          #0.05;
          link_stretch = 4.0 * LINK_PERIOD - shift;
          repeat (2)
            @(posedge link_clk);
        end
      end
    join
  endtask

  task automatic test_races();
    int t;
    int reached;
    int hits;
    int released;
    int crossed;
    int down_edges;
    int offsets[int];
    longint open_a;
    longint down;
    longint accepted;
    longint calibrated;
    int offer_after;
    int closes_before;
    int closes_after;
    bit abandoned;
    int down_at[$];
    int open_at[$];
    bit out[$];
    int take;
    int latest_release;
    int first_open;
    bit steady;
    real shift;
    fork
      begin
        if (!$test$plusargs("max_errors"))
          model.max_errors = 80;
        startup(16'h0001);
        configure(16'hFFFF, 20'd400, 24'h004011);
        csr_write_reg(REG_RSP_TIME, 32'h0000_0012);
        log_dispatch = 1'b1;

        // Close after and hold in the return of a failed target
        step_begin("close after in a return of a failed target");
        write_target(1900, 64'h5000_0000_0000_1900, 16'h0, 8'h0, 4'h9, 1'b1);
        write_target(1901, 64'h5000_0000_0000_1901, 16'h0, 8'h0, 4'h9, 1'b0);
        write_target(1902, 64'h5000_0000_0000_1902, 16'h0, 8'h0, 4'h9, 1'b1);
        return_five("failed bit, close after", 1900, -1, 1'b0);
        return_five("OPEN_REJECT (WRONG DESTINATION), close after", 1901, 4, 1'b0);
        return_five("failed bit, hold", 1902, -1, 1'b1);
        step_end();

        // PHY_STATUS down swept over the grant on phy 0, the only ready phy of port 0
        step_begin("PHY_STATUS down against the grant");
        write_target(1910, 64'h5000_0000_0000_1910, 16'h0, 8'h0, 4'h9, 1'b0);
        write_target(1911, 64'h5000_0000_0000_1911, 16'h0, 8'h0, 4'h9, 1'b0);
        target_mask[1910] = 4'b0001;
        target_mask[1911] = 4'b0001;
        calibrate_open(1910);
        sweep_grant("down against the grant", 1910, 1'b0);
        calibrate_open(1911);
        csr_write_reg(REG_TSTATE + 16'(2 * 1911), 32'h1900_0000);
        sweep_grant("down against the grant of a failed target", 1911, 1'b1);
        step_end();

        // PHY_STATUS down while phy 15 waits for the crowded command fan-in
        step_begin("PHY_STATUS down while an OPEN waits for the command bus");
        link.delay_min = 5;
        link.delay_max = 5;
        for (int p = 1; p < 15; p++)
          link.up[p] = 1'b1;
        phys_up(16'h7FFE);
        wait_ready(16'h7FFF, 3000);
        for (int i = 0; i < 15; i++)
          write_target(1960 + i, 64'h5000_0000_0000_1960 + 64'(i), 16'h0, 8'h0, 4'h9, 1'b0);
        write_target(1990, 64'h5000_0000_0000_1990, 16'h0, 8'h0, 4'h9, 1'b0);
        write_target(1991, 64'h5000_0000_0000_1991, 16'h0, 8'h0, 4'h9, 1'b0);
        target_mask[1990] = 4'b1000;
        target_mask[1991] = 4'b1000;
        link.up[15] = 1'b1;
        phys_up(16'h8000);
        wait_ready(16'hFFFF, 3000);
        // Offer A later until its OPEN waits behind the CLOSE burst in the command fan-in
        offer_after = 384;
        do begin
          crowded_round(0, 1990, 1991, offer_after, 0, 0.0, open_a, down, accepted, closes_before, closes_after,
                        abandoned);
          $display("[%0d] target 1990 offered %0d cycles after the answers: OPEN at %0d, %0d CLOSE before it, %0d after",
                   core_cycle, offer_after, open_a - accepted, closes_before, closes_after);
          offer_after += 2;
        end while (closes_before < 8 && offer_after < 404);
        offer_after -= 2;
        if (closes_before < 8)
          error("the OPEN for target 1990 never waited behind the CLOSE burst in the command fan-in");
        calibrated = open_a - accepted;
        down_edges = int'(real'(calibrated - 9) / 5.5 + 0.5);
        $display("[%0d] crowded OPEN for target 1990 at %0d cycles after the answers, PHY_STATUS down %0d link cycles after them",
                 core_cycle, calibrated, down_edges);

        // Sweep the down over two link cycles, with up at the next link edge
        released = 0;
        crossed = 0;
        for (int round = 1; round <= CROWD_ROUNDS; round++) begin
          shift = 2.0 * LINK_PERIOD * real'(round - 1) / real'(CROWD_ROUNDS);
          crowded_round(round, 1990, 1991, offer_after, down_edges, shift, open_a, down, accepted, closes_before,
                        closes_after, abandoned);
          reached = abandoned ? int'(open_a - down) : 1000;
          down_at.push_back(int'(down - accepted));
          open_at.push_back(abandoned ? int'(open_a - accepted) : -1);
          out.push_back(abandoned);
          if (abandoned)
            crossed++;
          else
            released++;
          if (offsets.exists(reached))
            offsets[reached]++;
          else
            offsets[reached] = 1;
          $display("[%0d] round %0d: shift %0.3f ns, down %0d cycles after the answers, OPEN for target 1990 of the same grant %0d cycles after the down, %0d CLOSE before it",
                   core_cycle, round, shift, down - accepted, reached, closes_before);
        end
        foreach (offsets[o])
          $display("  OPEN %0d cycles after the down: %0d rounds", o, offsets[o]);

        // Count the rounds whose down met the fan-in's take of the OPEN. The take is not visible at the ports, but
        // it lies at the same cycle after the answers in every round if the OPEN does. A down before the take
        // releases the grant, one in or after it lets the OPEN out, so the take is the earliest down that lets it
        // out, provided that a down one cycle earlier released it.
        take = 1 << 30;
        latest_release = -(1 << 30);
        first_open = -1;
        steady = 1'b1;
        foreach (out[i]) begin
          if (out[i] && down_at[i] < take)
            take = down_at[i];
          if (!out[i] && down_at[i] > latest_release)
            latest_release = down_at[i];
          if (out[i] && first_open < 0)
            first_open = open_at[i];
          if (out[i] && open_at[i] != first_open)
            steady = 1'b0;
        end
        hits = 0;
        if (steady && crossed > 0 && released > 0 && latest_release == take - 1)
          foreach (out[i])
            if (out[i] && down_at[i] == take)
              hits++;
        $display("[%0d] %0d rounds: %0d with the grant released, latest down %0d cycles after the answers; %0d with the OPEN out, earliest down %0d; OPEN %s",
                 core_cycle, CROWD_ROUNDS, released, latest_release, crossed, take,
                 steady ? "at one cycle in every round" : "at different cycles");
        $display("[%0d] %0d rounds with the down in the cycle in which the fan-in took the OPEN", core_cycle, hits);
        if (hits < 2)
          error($sformatf("%0d rounds put PHY_STATUS down in the cycle in which the command fan-in took the OPEN, fewer than two",
                          hits));
        link.delay_min = 1;
        link.delay_max = 3;
        step_end();
        check_rest("after the races");
      end
    join
  endtask

  // Run selection and watchdog
  initial begin
    int limit_us;

    // Hold the design's assertions until startup has reset every domain
    $assertoff;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_phy));
    void'($value$plusargs("max_errors=%d", model.max_errors));
    void'($urandom(seed));
    for (int t = 0; t < TARGETS; t++) begin
      target_mask[t] = 4'(((t * 7 + (t >> 4)) % 15) + 1);
      target_used[t] = 1'b0;
      tstate_written[t] = 1'b0;
    end
    for (int p = 0; p < PHYS; p++) begin
      a2d_start[p] = 0;
      phy_sent[p] = 0;
      down_delivery[p] = -1;
      up_delivery[p] = -1;
    end
    limit_us = 150;
    void'($value$plusargs("limit_us=%d", limit_us));
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    fork
      begin
        #(limit_us * 1000.0);
        $display("watchdog: %s still running after %0d us of simulated time", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "exhaust": test_exhaust();
      "arbiter": test_arbiter();
      "reject": test_reject();
      "backoff": test_backoff();
      "close": test_close();
      "response": test_response();
      "races": test_races();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    if (model.outstanding != 0 || source.size() != 0)
      error($sformatf("run ends with %0d frames queued and %0d not accepted", model.outstanding, source.size()));
    model.summary();
    $display("link model: %0d OPEN seen, %0d accepted, %0d rejected; %0d register accesses lost to resets",
             link.opens_seen, link.accepts_sent, link.rejects_sent, csr_lost);
    $display("%s: %0d core cycles, %0d frames on the dispatch bus", test_name, core_cycle, frames_seen);
    $display("FIGURE cycles %0d", core_cycle);
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
