// Initiator connection scheduler

module conn_sched #(
  parameter int POOL_DEPTH = 1024
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         reg_rst_n,

  input  logic         desc_in_valid,
  output logic         desc_in_ready,
  input  logic [83:0]  desc_in_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [83:0]  disp_data,

  output logic         link_cmd_valid,
  output logic [127:0] link_cmd_data,
  input  logic [127:0] link_evt,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int BANKS = POOL_DEPTH / 256;
  localparam int INDEX_WIDTH = $clog2(POOL_DEPTH);
  localparam int HEAD_WIDTH = INDEX_WIDTH + 9;
  localparam int NEXT_WIDTH = INDEX_WIDTH + 10;

  // Reset synchronizers
  logic core_reset;
  logic link_reset;
  logic reg_reset;

  reset_sync u_core_rst (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .reset       (core_reset)
  );

  reset_sync u_link_rst (
    .clk         (link_clk),
    .raw_reset_n (link_rst_n),
    .reset       (link_reset)
  );

  reset_sync u_reg_rst (
    .clk         (reg_clk),
    .raw_reset_n (reg_rst_n),
    .reset       (reg_reset)
  );

  // Reset status of the other domain
  logic link_hold;
  logic link_reset_core;
  logic core_reset_link;

  // Report the link side as in reset until its event FIFOs take writes again, so that no
  // CANCEL leaves before its CLOSED can be received
  always_ff @(posedge link_clk) begin
    link_hold <= link_reset | core_reset_link;
  end

  // Leave both status synchronizers out of reset, so that each domain sees the other's true state
  // in its first cycle after its own reset ends
  sync_2ff u_link_status_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (link_hold),
    .data_out (link_reset_core)
  );

  sync_2ff u_core_status_sync (
    .clk      (link_clk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_link)
  );

  // Scan chain ends, stitched by scan insertion
  logic [27:0] scan_core_q;
  logic [1:0]  scan_link_q;
  logic [1:0]  scan_reg_q;

  always_ff @(posedge core_clk) begin
    scan_core_q <= scan_in[27:0];
  end

  always_ff @(posedge link_clk) begin
    scan_link_q <= scan_in[29:28];
  end

  always_ff @(posedge reg_clk) begin
    scan_reg_q <= scan_in[31:30];
  end

  assign scan_out = {scan_reg_q, scan_link_q, scan_core_q};

  // Queue side to connection side
  logic                  grant_valid;
  logic [3:0]            grant_phy;
  logic [10:0]           grant_target;
  logic [8:0]            grant_sideband;
  logic                  frame_sent_valid;
  logic [3:0]            frame_sent_phy;
  logic                  frame_sent_close_after;
  logic                  frame_sent_hold;
  logic [15:0]           context_empty;
  logic [15:0]           context_busy;
  logic                  release_ready;
  logic                  backoff_valid;
  logic [10:0]           backoff_target;
  logic [3:0]            backoff_ports;
  logic                  backoff_kind;
  logic                  elig_set_ready;
  logic                  queue_init_busy;
  logic [10:0]           free_count;

  // Connection side to queue side
  logic [15:0]           phy_ready;
  logic [15:0]           dispatch_enable;
  logic [15:0][4:0]      dispatch_status;
  logic                  release_valid;
  logic [3:0]            release_phy;
  logic [1:0]            release_kind;
  logic                  elig_set_valid;
  logic [10:0]           elig_set_target;
  logic [3:0]            elig_set_ports;
  logic                  state_init_busy;

  // Ingress to queue manager
  logic                  ingress_valid;
  logic [83:0]           ingress_data;
  logic                  ingress_take;

  ingress u_ingress (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .desc_in_valid   (desc_in_valid),
    .desc_in_ready   (desc_in_ready),
    .desc_in_data    (desc_in_data),
    .queue_init_busy (queue_init_busy),
    .state_init_busy (state_init_busy),
    .free_count      (free_count),
    .out_valid       (ingress_valid),
    .out_data        (ingress_data),
    .out_take        (ingress_take)
  );

  // Queue manager and dispatch
  logic                             alloc_request;
  logic [63:0]                      alloc_data;
  logic [BANKS-1:0]                 alloc_bank_free;
  logic [BANKS-1:0][7:0]            alloc_candidate;
  logic                             alloc_accept;
  logic [BANKS-1:0]                 alloc_bank;
  logic                             link_valid;
  logic [INDEX_WIDTH-1:0]           link_index;
  logic [HEAD_WIDTH-1:0]            link_word;
  logic [BANKS-1:0]                 link_space;
  logic                             free_valid;
  logic [INDEX_WIDTH-1:0]           free_index;
  logic                             eoq_valid;
  logic [3:0]                       eoq_phy;
  logic [INDEX_WIDTH-1:0]           eoq_index;
  logic                             eoq_found;
  logic [INDEX_WIDTH-1:0]           eoq_next_index;
  logic [8:0]                       eoq_next_sideband;
  logic                             append_load_valid;
  logic [3:0]                       append_load_phy;
  logic [INDEX_WIDTH-1:0]           append_load_index;
  logic [8:0]                       append_load_sideband;
  logic                             clear_valid;
  logic [3:0]                       clear_phy;
  logic [15:0][HEAD_WIDTH-1:0]      context_head;
  logic [INDEX_WIDTH-1:0]           grant_index;
  logic [1:0]                       arb_phase;
  logic [3:0]                       arb_port_active;
  logic [3:0]                       arb_read_valid;
  logic [3:0][6:0]                  arb_read_row;
  logic [63:0]                      arb_read_data;
  logic                             summary_set_valid;
  logic [6:0]                       summary_set_row;
  logic [3:0]                       summary_set_ports;
  logic                             summary_clear_valid;
  logic [6:0]                       summary_clear_row;
  logic [3:0]                       summary_clear_ports;
  logic [3:0]                       pick_pending;
  logic [3:0]                       pick_valid;
  logic [3:0][10:0]                 pick_target;
  logic [3:0][3:0]                  pick_empty_ports;
  logic [3:0]                       pick_grant;
  logic                             tail_enable;
  logic                             tail_write;
  logic [10:0]                      tail_address;
  logic [INDEX_WIDTH-1:0]           tail_write_data;
  logic [INDEX_WIDTH-1:0]           tail_read_data;
  logic                             head_enable;
  logic                             head_write;
  logic [10:0]                      head_address;
  logic [HEAD_WIDTH-1:0]            head_write_data;
  logic [HEAD_WIDTH-1:0]            head_read_data;
  logic                             elig_read_enable;
  logic [6:0]                       elig_read_address;
  logic [63:0]                      elig_read_data;
  logic                             elig_write_enable;
  logic [6:0]                       elig_write_address;
  logic [63:0]                      elig_write_data;
  logic [63:0]                      elig_write_mask;
  logic [BANKS-1:0]                 desc_enable;
  logic [BANKS-1:0]                 desc_write;
  logic [BANKS-1:0][7:0]            desc_address;
  logic [63:0]                      desc_write_data;
  logic [BANKS-1:0][63:0]           desc_read_data;
  logic [BANKS-1:0]                 next_enable;
  logic [BANKS-1:0]                 next_write;
  logic [BANKS-1:0][7:0]            next_address;
  logic [BANKS-1:0][NEXT_WIDTH-1:0] next_write_data;
  logic [BANKS-1:0][NEXT_WIDTH-1:0] next_read_data;

  queue_mgr #(
    .POOL_DEPTH (POOL_DEPTH)
  ) u_queue (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .in_valid             (ingress_valid),
    .in_data              (ingress_data),
    .in_take              (ingress_take),
    .alloc_request        (alloc_request),
    .alloc_data           (alloc_data),
    .alloc_bank_free      (alloc_bank_free),
    .alloc_candidate      (alloc_candidate),
    .alloc_accept         (alloc_accept),
    .alloc_bank           (alloc_bank),
    .link_valid           (link_valid),
    .link_index           (link_index),
    .link_word            (link_word),
    .link_space           (link_space),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .eoq_valid            (eoq_valid),
    .eoq_phy              (eoq_phy),
    .eoq_index            (eoq_index),
    .eoq_found            (eoq_found),
    .eoq_next_index       (eoq_next_index),
    .eoq_next_sideband    (eoq_next_sideband),
    .append_load_valid    (append_load_valid),
    .append_load_phy      (append_load_phy),
    .append_load_index    (append_load_index),
    .append_load_sideband (append_load_sideband),
    .clear_valid          (clear_valid),
    .clear_phy            (clear_phy),
    .context_empty        (context_empty),
    .context_head         (context_head),
    .grant_valid          (grant_valid),
    .grant_phy            (grant_phy),
    .grant_target         (grant_target),
    .grant_sideband       (grant_sideband),
    .grant_index          (grant_index),
    .phy_ready            (phy_ready),
    .release_valid        (release_valid),
    .release_phy          (release_phy),
    .release_kind         (release_kind),
    .release_ready        (release_ready),
    .backoff_valid        (backoff_valid),
    .backoff_target       (backoff_target),
    .backoff_ports        (backoff_ports),
    .backoff_kind         (backoff_kind),
    .elig_set_valid       (elig_set_valid),
    .elig_set_target      (elig_set_target),
    .elig_set_ports       (elig_set_ports),
    .elig_set_ready       (elig_set_ready),
    .queue_init_busy      (queue_init_busy),
    .free_count           (free_count),
    .arb_phase            (arb_phase),
    .arb_port_active      (arb_port_active),
    .arb_read_valid       (arb_read_valid),
    .arb_read_row         (arb_read_row),
    .arb_read_data        (arb_read_data),
    .summary_set_valid    (summary_set_valid),
    .summary_set_row      (summary_set_row),
    .summary_set_ports    (summary_set_ports),
    .summary_clear_valid  (summary_clear_valid),
    .summary_clear_row    (summary_clear_row),
    .summary_clear_ports  (summary_clear_ports),
    .pick_pending         (pick_pending),
    .pick_valid           (pick_valid),
    .pick_target          (pick_target),
    .pick_empty_ports     (pick_empty_ports),
    .pick_grant           (pick_grant),
    .tail_enable          (tail_enable),
    .tail_write           (tail_write),
    .tail_address         (tail_address),
    .tail_write_data      (tail_write_data),
    .tail_read_data       (tail_read_data),
    .head_enable          (head_enable),
    .head_write           (head_write),
    .head_address         (head_address),
    .head_write_data      (head_write_data),
    .head_read_data       (head_read_data),
    .elig_read_enable     (elig_read_enable),
    .elig_read_address    (elig_read_address),
    .elig_read_data       (elig_read_data),
    .elig_write_enable    (elig_write_enable),
    .elig_write_address   (elig_write_address),
    .elig_write_data      (elig_write_data),
    .elig_write_mask      (elig_write_mask)
  );

  dispatch #(
    .POOL_DEPTH (POOL_DEPTH)
  ) u_dispatch (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .dispatch_enable        (dispatch_enable),
    .dispatch_status        (dispatch_status),
    .context_empty          (context_empty),
    .context_busy           (context_busy),
    .frame_sent_valid       (frame_sent_valid),
    .frame_sent_phy         (frame_sent_phy),
    .frame_sent_close_after (frame_sent_close_after),
    .frame_sent_hold        (frame_sent_hold),
    .disp_valid             (disp_valid),
    .disp_ready             (disp_ready),
    .disp_data              (disp_data),
    .context_head           (context_head),
    .grant_valid            (grant_valid),
    .grant_phy              (grant_phy),
    .grant_target           (grant_target),
    .grant_index            (grant_index),
    .grant_sideband         (grant_sideband),
    .append_load_valid      (append_load_valid),
    .append_load_phy        (append_load_phy),
    .append_load_index      (append_load_index),
    .append_load_sideband   (append_load_sideband),
    .eoq_found              (eoq_found),
    .eoq_next_index         (eoq_next_index),
    .eoq_next_sideband      (eoq_next_sideband),
    .clear_valid            (clear_valid),
    .clear_phy              (clear_phy),
    .eoq_valid              (eoq_valid),
    .eoq_phy                (eoq_phy),
    .eoq_index              (eoq_index),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .link_valid             (link_valid),
    .link_index             (link_index),
    .link_word              (link_word),
    .link_space             (link_space),
    .alloc_request          (alloc_request),
    .alloc_data             (alloc_data),
    .alloc_bank_free        (alloc_bank_free),
    .alloc_candidate        (alloc_candidate),
    .alloc_accept           (alloc_accept),
    .alloc_bank             (alloc_bank),
    .desc_enable            (desc_enable),
    .desc_write             (desc_write),
    .desc_address           (desc_address),
    .desc_write_data        (desc_write_data),
    .desc_read_data         (desc_read_data),
    .next_enable            (next_enable),
    .next_write             (next_write),
    .next_address           (next_address),
    .next_write_data        (next_write_data),
    .next_read_data         (next_read_data)
  );

  // Wide-port arbiters
  for (genvar p = 0; p < 4; p++) begin : g_port
    port_arb #(
      .PORT (p)
    ) u_arb (
      .clk                 (core_clk),
      .reset               (core_reset),
      .phase               (arb_phase),
      .port_active         (arb_port_active[p]),
      .read_valid          (arb_read_valid[p]),
      .read_row            (arb_read_row[p]),
      .read_data           (arb_read_data),
      .write_valid         (elig_write_enable),
      .write_row           (elig_write_address),
      .write_mask          (elig_write_mask),
      .write_data          (elig_write_data),
      .summary_set_valid   (summary_set_valid),
      .summary_set_row     (summary_set_row),
      .summary_set_ports   (summary_set_ports),
      .summary_clear_valid (summary_clear_valid),
      .summary_clear_row   (summary_clear_row),
      .summary_clear_ports (summary_clear_ports),
      .pick_pending        (pick_pending[p]),
      .pick_valid          (pick_valid[p]),
      .pick_target         (pick_target[p]),
      .pick_empty_ports    (pick_empty_ports[p]),
      .pick_grant          (pick_grant[p]),
      .ahead_pending       (pick_pending[(p + 3) % 4]),
      .ahead_target        (pick_target[(p + 3) % 4])
    );
  end

  // Descriptor and next-pointer banks
  for (genvar b = 0; b < BANKS; b++) begin : g_desc
    mem_256x64 u_mem (
      .clk        (core_clk),
      .enable     (desc_enable[b]),
      .write      (desc_write[b]),
      .address    (desc_address[b]),
      .write_data (desc_write_data),
      .read_data  (desc_read_data[b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_next
    mem_256x32 #(
      .WIDTH (NEXT_WIDTH)
    ) u_mem (
      .clk        (core_clk),
      .enable     (next_enable[b]),
      .write      (next_write[b]),
      .address    (next_address[b]),
      .write_data (next_write_data[b]),
      .read_data  (next_read_data[b])
    );
  end

  // Tail, head and eligibility memories
  mem_2048x39 #(
    .WIDTH (INDEX_WIDTH)
  ) u_tail_mem (
    .clk        (core_clk),
    .enable     (tail_enable),
    .write      (tail_write),
    .address    (tail_address),
    .write_data (tail_write_data),
    .read_data  (tail_read_data)
  );

  mem_2048x39 #(
    .WIDTH (HEAD_WIDTH)
  ) u_head_mem (
    .clk        (core_clk),
    .enable     (head_enable),
    .write      (head_write),
    .address    (head_address),
    .write_data (head_write_data),
    .read_data  (head_read_data)
  );

  mem_128x64_2p u_elig_mem (
    .clk           (core_clk),
    .read_enable   (elig_read_enable),
    .read_address  (elig_read_address),
    .read_data     (elig_read_data),
    .write_enable  (elig_write_enable),
    .write_address (elig_write_address),
    .write_data    (elig_write_data),
    .write_mask    (elig_write_mask)
  );

  // Configuration from the register file
  logic [15:0] inact_time;
  logic [19:0] max_connect;
  logic [3:0]  retry_backoff;
  logic [3:0]  pathway_backoff;
  logic [15:0] awt_step;
  logic [3:0]  rsp_time;
  logic        rsp_tick;
  logic [15:0] rsp_timeout;
  logic [15:0] rsp_timeout_clear;
  logic        init_busy;

  assign init_busy = state_init_busy | queue_init_busy;

  // Connection managers and event crossings
  logic [15:0]       state_req;
  logic [15:0][1:0]  state_op;
  logic [15:0]       state_ack;
  logic              state_rsp_valid;
  logic [3:0]        state_rsp_phy;
  logic [38:0]       state_rsp_word;
  logic [15:0]       cmd_req;
  logic [15:0][1:0]  cmd_opcode;
  logic [15:0][32:0] open_fields;
  logic [15:0][10:0] held_target;
  logic [15:0]       cmd_ack;
  logic [15:0]       release_req;
  logic [15:0][1:0]  release_kind_phy;
  logic              release_done_valid;
  logic [3:0]        release_done_phy;
  logic [15:0]       link_up;
  logic [15:0][15:0] phy_status;

  for (genvar p = 0; p < 16; p++) begin : g_phy
    logic [7:0] core_event;

    evt_cdc u_evt (
      .link_clk        (link_clk),
      .link_reset      (link_reset),
      .core_reset_link (core_reset_link),
      .link_event      (link_evt[8*p+7:8*p]),
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .link_reset_core (link_reset_core),
      .core_event      (core_event)
    );

    conn_mgr #(
      .PHY (4'(p))
    ) u_conn (
      .clk                    (core_clk),
      .reset                  (core_reset),
      .scan_en                (scan_en),
      .link_reset             (link_reset_core),
      .init_busy              (init_busy),
      .inact_time             (inact_time),
      .max_connect            (max_connect),
      .rsp_time               (rsp_time),
      .rsp_tick               (rsp_tick),
      .rsp_timeout            (rsp_timeout[p]),
      .rsp_timeout_clear      (rsp_timeout_clear[p]),
      .event_data             (core_event),
      .grant_valid            (grant_valid),
      .grant_phy              (grant_phy),
      .grant_target           (grant_target),
      .grant_head_flags       (grant_sideband[8:4]),
      .state_req              (state_req[p]),
      .state_op               (state_op[p]),
      .state_ack              (state_ack[p]),
      .state_rsp_valid        (state_rsp_valid),
      .state_rsp_phy          (state_rsp_phy),
      .state_rsp_word         (state_rsp_word[28:0]),
      .cmd_req                (cmd_req[p]),
      .cmd_opcode             (cmd_opcode[p]),
      .open_fields            (open_fields[p]),
      .target                 (held_target[p]),
      .cmd_ack                (cmd_ack[p]),
      .frame_sent_valid       (frame_sent_valid),
      .frame_sent_phy         (frame_sent_phy),
      .frame_sent_close_after (frame_sent_close_after),
      .frame_sent_hold        (frame_sent_hold),
      .context_empty          (context_empty[p]),
      .context_busy           (context_busy[p]),
      .dispatch_enable        (dispatch_enable[p]),
      .dispatch_status        (dispatch_status[p]),
      .release_req            (release_req[p]),
      .release_kind           (release_kind_phy[p]),
      .release_done_valid     (release_done_valid),
      .release_done_phy       (release_done_phy),
      .phy_ready              (phy_ready[p]),
      .link_up                (link_up[p]),
      .phy_status             (phy_status[p])
    );
  end

  // Release requests toward the decision stage
  logic backoff_room;
  logic backoff_reserve;

  release_arb u_release (
    .clk                (core_clk),
    .reset              (core_reset),
    .release_req        (release_req),
    .release_kind_phy   (release_kind_phy),
    .release_done_valid (release_done_valid),
    .release_done_phy   (release_done_phy),
    .backoff_room       (backoff_room),
    .backoff_reserve    (backoff_reserve),
    .release_valid      (release_valid),
    .release_phy        (release_phy),
    .release_kind       (release_kind),
    .release_ready      (release_ready)
  );

  // Target state
  logic        reg_state_req;
  logic        reg_state_write;
  logic [10:0] reg_state_target;
  logic [28:0] reg_state_wdata;
  logic        reg_state_ack;
  logic        state_enable;
  logic        state_write;
  logic [10:0] state_address;
  logic [38:0] state_write_data;
  logic [38:0] state_read_data;

  retry u_retry (
    .clk             (core_clk),
    .reset           (core_reset),
    .state_req       (state_req),
    .state_op        (state_op),
    .state_target    (held_target),
    .state_ack       (state_ack),
    .state_rsp_valid (state_rsp_valid),
    .state_rsp_phy   (state_rsp_phy),
    .state_rsp_word  (state_rsp_word),
    .reg_req         (reg_state_req),
    .reg_write       (reg_state_write),
    .reg_target      (reg_state_target),
    .reg_wdata       (reg_state_wdata),
    .reg_ack         (reg_state_ack),
    .backoff_valid   (backoff_valid),
    .backoff_target  (backoff_target),
    .backoff_ports   (backoff_ports),
    .backoff_kind    (backoff_kind),
    .backoff_reserve (backoff_reserve),
    .backoff_room    (backoff_room),
    .retry_backoff   (retry_backoff),
    .pathway_backoff (pathway_backoff),
    .awt_step        (awt_step),
    .elig_set_valid  (elig_set_valid),
    .elig_set_target (elig_set_target),
    .elig_set_ports  (elig_set_ports),
    .elig_set_ready  (elig_set_ready),
    .state_init_busy (state_init_busy),
    .mem_enable      (state_enable),
    .mem_write       (state_write),
    .mem_address     (state_address),
    .mem_write_data  (state_write_data),
    .mem_read_data   (state_read_data)
  );

  mem_2048x39 u_state_mem (
    .clk        (core_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // Command bus and SAS addresses
  logic              sas_req;
  logic              sas_write;
  logic [10:0]       sas_target;
  logic              sas_high;
  logic [31:0]       sas_wdata;
  logic              sas_ack;
  logic [31:0]       sas_rdata;
  logic [7:0]        sas_enable;
  logic              sas_mem_write;
  logic [7:0]        sas_address;
  logic [63:0]       sas_write_data;
  logic [7:0][63:0]  sas_read_data;

  cmd_mux u_cmd (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .link_reset     (link_reset_core),
    .cmd_req        (cmd_req),
    .cmd_opcode     (cmd_opcode),
    .open_fields    (open_fields),
    .cmd_target     (held_target),
    .cmd_ack        (cmd_ack),
    .sas_req        (sas_req),
    .sas_write      (sas_write),
    .sas_target     (sas_target),
    .sas_high       (sas_high),
    .sas_wdata      (sas_wdata),
    .sas_ack        (sas_ack),
    .sas_rdata      (sas_rdata),
    .sas_enable     (sas_enable),
    .sas_mem_write  (sas_mem_write),
    .sas_address    (sas_address),
    .sas_write_data (sas_write_data),
    .sas_read_data  (sas_read_data),
    .link_cmd_valid (link_cmd_valid),
    .link_cmd_data  (link_cmd_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_sas
    mem_256x64 u_mem (
      .clk        (core_clk),
      .enable     (sas_enable[b]),
      .write      (sas_mem_write),
      .address    (sas_address),
      .write_data (sas_write_data),
      .read_data  (sas_read_data[b])
    );
  end

  // Register port
  csr u_csr (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .link_reset       (link_reset_core),
    .link_up          (link_up),
    .phy_status       (phy_status),
    .free_count       (free_count),
    .inact_time       (inact_time),
    .max_connect      (max_connect),
    .retry_backoff    (retry_backoff),
    .pathway_backoff  (pathway_backoff),
    .awt_step         (awt_step),
    .rsp_time         (rsp_time),
    .rsp_tick         (rsp_tick),
    .rsp_timeout      (rsp_timeout),
    .rsp_timeout_clear(rsp_timeout_clear),
    .reg_state_req    (reg_state_req),
    .reg_state_write  (reg_state_write),
    .reg_state_target (reg_state_target),
    .reg_state_wdata  (reg_state_wdata),
    .reg_state_ack    (reg_state_ack),
    .reg_state_word   (state_rsp_word),
    .sas_req          (sas_req),
    .sas_write        (sas_write),
    .sas_target       (sas_target),
    .sas_high         (sas_high),
    .sas_wdata        (sas_wdata),
    .sas_ack          (sas_ack),
    .sas_rdata        (sas_rdata)
  );

endmodule
