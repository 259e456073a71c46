// Register port and register file

module csr (
  input  logic              reg_clk,
  input  logic              reg_reset,
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [15:0]       csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,

  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              init_busy,
  input  logic              link_reset,
  input  logic [15:0]       link_up,
  input  logic [15:0][15:0] phy_status,
  input  logic [10:0]       free_count,

  output logic [15:0]       inact_time,
  output logic [19:0]       max_connect,
  output logic [3:0]        retry_backoff,
  output logic [3:0]        pathway_backoff,
  output logic [15:0]       awt_step,
  output logic [3:0]        rsp_time,
  output logic              rsp_tick,
  input  logic [15:0]       rsp_timeout,
  output logic [15:0]       rsp_timeout_clear,

  output logic              reg_state_req,
  output logic              reg_state_write,
  output logic [10:0]       reg_state_target,
  output logic [28:0]       reg_state_wdata,
  input  logic              reg_state_ack,
  input  logic [38:0]       reg_state_word,

  output logic              sas_req,
  output logic              sas_write,
  output logic [10:0]       sas_target,
  output logic              sas_high,
  output logic [31:0]       sas_wdata,
  input  logic              sas_ack,
  input  logic [31:0]       sas_rdata
);

  // Register clock side
  logic        request;
  logic        ack_reg;
  logic        start;
  logic        hold_clk;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        capture;
  logic        rdata_clk;
  logic [31:0] rdata_core;

  assign start = csr_req & ~request & ~csr_ack & ~ack_reg;
  assign capture = request & ack_reg & ~csr_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (csr_ack & ~csr_req) begin
        request <= 1'b0;
      end
      if (capture) begin
        csr_ack <= 1'b1;
      end else if (~request & ~ack_reg) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // Holding registers, stable from the request until the acknowledge
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= csr_write;
    hold_addr <= csr_addr;
    hold_wdata <= csr_wdata;
  end

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= rdata_core;
  end

  // Handshake crossings
  logic request_core;
  logic ack_core;

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (request),
    .data_out (request_core)
  );

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (ack_core),
    .data_out (ack_reg)
  );

  // Core clock side
  typedef enum logic [1:0] {
    CORE_IDLE  = 2'd0,
    CORE_STATE = 2'd1,
    CORE_SAS   = 2'd2,
    CORE_ACK   = 2'd3
  } core_state_t;

  core_state_t core_state;
  logic        local_space;
  logic        state_space;
  logic        sas_space;
  logic        begin_access;
  logic        local_write;
  logic [31:0] local_rdata;
  logic        rdata_enable;
  logic        rdata_core_clk;
  logic        rsp_unit;

  assign local_space = hold_addr[15:12] == 4'h0;
  assign state_space = hold_addr[15:12] == 4'h1;
  assign sas_space = hold_addr[15:12] == 4'h2;
  assign begin_access = (core_state == CORE_IDLE) & request_core & ~init_busy;
  assign local_write = begin_access & hold_write & local_space;

  // Decode the small registers
  always_comb begin
    local_rdata = 32'd0;
    if (hold_addr[15:5] == 11'd0) begin
      if (hold_addr[4]) begin
        local_rdata = {16'd0, phy_status[hold_addr[3:0]]};
      end else begin
        case (hold_addr[3:0])
          4'h0: local_rdata = 32'h5243_5301;
          4'h1: local_rdata = {14'd0, link_up, link_reset, 1'b0};
          4'h2: local_rdata = {21'd0, free_count};
          4'h3: local_rdata = {16'd0, inact_time};
          4'h4: local_rdata = {12'd0, max_connect};
          4'h5: local_rdata = {8'd0, awt_step, pathway_backoff, retry_backoff};
          4'h6: local_rdata = {27'd0, rsp_unit, rsp_time};
          4'h7: local_rdata = {16'd0, rsp_timeout};
          default: local_rdata = 32'd0;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (begin_access) begin
            if (state_space & ~(hold_write & hold_addr[0])) begin
              core_state <= CORE_STATE;
            end else if (sas_space) begin
              core_state <= CORE_SAS;
            end else begin
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_STATE: begin
          if (reg_state_ack) begin
            core_state <= CORE_ACK;
          end
        end
        CORE_SAS: begin
          if (sas_ack) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge only a request that is still raised. Register the acknowledge, since it crosses
  // into the register clock domain and a gate output there could glitch when a reset drops the request.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= (core_state == CORE_ACK) & request_core;
    end
  end

  assign rdata_enable = begin_access | ((core_state == CORE_STATE) & reg_state_ack)
                      | ((core_state == CORE_SAS) & sas_ack);

  clock_gate u_rdata_core_gate (
    .clk         (core_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_core_clk)
  );

  always_ff @(posedge rdata_core_clk) begin
    if (core_state == CORE_STATE) begin
      rdata_core <= hold_addr[0] ? {22'd0, reg_state_word[38:29]} : {3'd0, reg_state_word[28:0]};
    end else if (core_state == CORE_SAS) begin
      rdata_core <= sas_rdata;
    end else begin
      rdata_core <= local_rdata;
    end
  end

  // Configuration registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rsp_time <= 4'd10;
      rsp_unit <= 1'b0;
      inact_time <= 16'd256;
      max_connect <= 20'd65536;
      retry_backoff <= 4'd1;
      pathway_backoff <= 4'd2;
      awt_step <= 16'h0040;
    end else if (local_write) begin
      if (hold_addr[15:0] == 16'h0003) begin
        inact_time <= hold_wdata[15:0];
      end
      if (hold_addr[15:0] == 16'h0004) begin
        max_connect <= hold_wdata[19:0];
      end
      if (hold_addr[15:0] == 16'h0005) begin
        retry_backoff <= hold_wdata[3:0];
        pathway_backoff <= hold_wdata[7:4];
        awt_step <= hold_wdata[23:8];
      end
      if (hold_addr[15:0] == 16'h0006) begin
        rsp_time <= hold_wdata[3:0];
        rsp_unit <= hold_wdata[4];
      end
    end
  end

  assign rsp_timeout_clear = (local_write & (hold_addr[15:0] == 16'h0007)) ? hold_wdata[15:0] : 16'd0;

  // Response time units for every phy
  logic [16:0] prescale;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prescale <= 17'd0;
      rsp_tick <= 1'b0;
    end else begin
      prescale <= prescale + 17'd1;
      rsp_tick <= rsp_unit ? (&prescale[6:0]) : (&prescale);
    end
  end

  // Table requests
  assign reg_state_req = core_state == CORE_STATE;
  assign reg_state_write = hold_write;
  assign reg_state_target = hold_addr[11:1];
  assign reg_state_wdata = hold_wdata[28:0];

  assign sas_req = core_state == CORE_SAS;
  assign sas_write = hold_write;
  assign sas_target = hold_addr[11:1];
  assign sas_high = hold_addr[0];
  assign sas_wdata = hold_wdata;

  // Handshake checks
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      a_no_ack_in_init: assert (!(ack_core & init_busy));
      a_one_table_request: assert (!(reg_state_req & sas_req));
    end
  end

endmodule
