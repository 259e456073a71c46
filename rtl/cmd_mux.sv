// Command fan-in and SAS address access

module cmd_mux (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              link_reset,

  input  logic [15:0]       cmd_req,
  input  logic [15:0][1:0]  cmd_opcode,
  input  logic [15:0][32:0] open_fields,
  input  logic [15:0][10:0] cmd_target,
  output logic [15:0]       cmd_ack,

  input  logic              sas_req,
  input  logic              sas_write,
  input  logic [10:0]       sas_target,
  input  logic              sas_high,
  input  logic [31:0]       sas_wdata,
  output logic              sas_ack,
  output logic [31:0]       sas_rdata,

  output logic [7:0]        sas_enable,
  output logic              sas_mem_write,
  output logic [7:0]        sas_address,
  output logic [63:0]       sas_write_data,
  input  logic [7:0][63:0]  sas_read_data,

  output logic              link_cmd_valid,
  output logic [127:0]      link_cmd_data
);

  localparam logic [1:0] CMD_OPEN = 2'b01;

  typedef enum logic [1:0] {
    PORT_IDLE   = 2'd0,
    PORT_READ   = 2'd1,
    PORT_SECOND = 2'd2,
    PORT_ACK    = 2'd3
  } port_state_t;

  port_state_t port_state;
  logic        register_port_busy;

  // Register accesses own the SAS port in their read and write cycles
  assign register_port_busy = (port_state == PORT_READ) | ((port_state == PORT_SECOND) & sas_write);

  // First level, four groups of four phys
  logic [3:0]        s1_valid;
  logic [3:0][1:0]   s1_phy;
  logic [3:0][1:0]   s1_opcode;
  logic [3:0][10:0]  s1_target;
  logic [3:0][32:0]  s1_fields;
  logic [3:0]        s1_take;
  logic [3:0][1:0]   l1_pointer;
  logic [3:0][1:0]   l1_pick;
  logic [3:0]        l1_any;
  logic [3:0]        l2_grant;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] request;
    logic       group_clk;

    assign request = cmd_req[4*g+3:4*g];
    assign l1_any[g] = (request != 4'd0) & ~link_reset;
    assign s1_take[g] = ~s1_valid[g] | l2_grant[g];

    // Pick round robin after the last phy served
    always_comb begin
      l1_pick[g] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (request[i]) begin
          l1_pick[g] = 2'(i);
        end
      end
      for (int i = 3; i >= 0; i--) begin
        if (request[i] && (2'(i) > l1_pointer[g])) begin
          l1_pick[g] = 2'(i);
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_ack
      assign cmd_ack[4*g+i] = l1_any[g] & s1_take[g] & (l1_pick[g] == 2'(i));
    end

    always_ff @(posedge clk) begin
      if (reset | link_reset) begin
        s1_valid[g] <= 1'b0;
        l1_pointer[g] <= 2'd3;
      end else if (s1_take[g]) begin
        s1_valid[g] <= l1_any[g];
        if (l1_any[g]) begin
          l1_pointer[g] <= l1_pick[g];
        end
      end
    end

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (s1_take[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [1:0]  entry_phy;
    logic [1:0]  entry_opcode;
    logic [10:0] entry_target;
    logic [32:0] entry_fields;

    always_ff @(posedge group_clk) begin
      entry_phy <= l1_pick[g];
      entry_opcode <= cmd_opcode[4*g+l1_pick[g]];
      entry_target <= cmd_target[4*g+l1_pick[g]];
      entry_fields <= open_fields[4*g+l1_pick[g]];
    end

    assign s1_phy[g] = entry_phy;
    assign s1_opcode[g] = entry_opcode;
    assign s1_target[g] = entry_target;
    assign s1_fields[g] = entry_fields;
  end

  // Second level
  logic [1:0]  l2_pointer;
  logic [1:0]  l2_pick;
  logic        l2_valid;
  logic        l2_open;
  logic [10:0] l2_target;

  always_comb begin
    l2_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (s1_valid[i]) begin
        l2_pick = 2'(i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (s1_valid[i] && (2'(i) > l2_pointer)) begin
        l2_pick = 2'(i);
      end
    end
  end

  assign l2_valid = (s1_valid != 4'd0) & ~register_port_busy & ~link_reset;
  assign l2_open = s1_opcode[l2_pick] == CMD_OPEN;
  assign l2_target = s1_target[l2_pick];

  for (genvar g = 0; g < 4; g++) begin : g_grant
    assign l2_grant[g] = l2_valid & (l2_pick == 2'(g));
  end

  logic        s2_valid;
  logic [3:0]  s2_phy;
  logic [1:0]  s2_opcode;
  logic [10:0] s2_target;
  logic [32:0] s2_fields;

  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      s2_valid <= 1'b0;
      l2_pointer <= 2'd3;
    end else begin
      s2_valid <= l2_valid;
      if (l2_valid) begin
        l2_pointer <= l2_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_phy <= {l2_pick, s1_phy[l2_pick]};
    s2_opcode <= s1_opcode[l2_pick];
    s2_target <= l2_target;
    s2_fields <= s1_fields[l2_pick];
  end

  // SAS port
  logic [2:0]  read_bank;
  logic [63:0] read_word;
  logic        command_read;

  assign command_read = l2_valid & l2_open;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign sas_enable[b] = (command_read & (l2_target[10:8] == 3'(b)))
                         | (register_port_busy & (sas_target[10:8] == 3'(b)));
  end

  assign sas_address = register_port_busy ? sas_target[7:0] : l2_target[7:0];
  assign sas_mem_write = (port_state == PORT_SECOND) & sas_write;
  assign read_word = sas_read_data[read_bank];

  // Keep the other half of the address on a register write
  assign sas_write_data = sas_high ? {sas_wdata, read_word[31:0]} : {read_word[63:32], sas_wdata};

  always_ff @(posedge clk) begin
    read_bank <= register_port_busy ? sas_target[10:8] : l2_target[10:8];
  end

  // Register access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (sas_req) begin
            port_state <= PORT_READ;
          end
        end
        PORT_READ: begin
          port_state <= PORT_SECOND;
        end
        PORT_SECOND: begin
          port_state <= PORT_ACK;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_SECOND) begin
      sas_rdata <= sas_high ? read_word[63:32] : read_word[31:0];
    end
  end

  assign sas_ack = port_state == PORT_ACK;

  // Output register at the east edge
  logic        send;
  logic        send_open;
  logic [15:0] phy_select;

  assign send = s2_valid & ~link_reset;
  assign send_open = send & (s2_opcode == CMD_OPEN);

  for (genvar p = 0; p < 16; p++) begin : g_select
    assign phy_select[p] = s2_phy == 4'(p);
  end

  always_ff @(posedge clk) begin
    link_cmd_valid <= send & ~reset;
    link_cmd_data[63:0] <= send_open ? read_word : 64'd0;
    link_cmd_data[96:64] <= send_open ? s2_fields : 33'd0;
    link_cmd_data[107:97] <= send_open ? s2_target : 11'd0;
    link_cmd_data[109:108] <= send ? s2_opcode : 2'd0;
    link_cmd_data[125:110] <= send ? phy_select : 16'd0;
    link_cmd_data[127:126] <= send ? s2_phy[3:2] : 2'd0;
  end

  // Command port checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_port_single_user: assert (!(register_port_busy & command_read));
      a_one_bank: assert ((sas_enable & (sas_enable - 8'd1)) == 8'd0);
    end
  end

endmodule
