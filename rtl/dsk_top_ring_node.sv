module dsk_top_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        ring_irq,
  input  logic        core_irq,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_READ_RESPONSE = 4'h8;
  localparam logic [3:0] OPCODE_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OPCODE_ERROR = 4'hA;
  localparam logic [3:0] OPCODE_BUSY = 4'hB;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_RELEASE = 2'd2;

  // core reset seen from the ring
  logic core_ready_sync;
  logic core_ready;

  dsk_reset_sync u_core_ready_sync (
    .clk(ring_clk),
    .rst_n_in(~core_reset),
    .test_mode(test_mode),
    .rst_n_out(core_ready_sync)
  );

  always_ff @(posedge ring_clk) begin
    core_ready <= core_ready_sync;
  end

  // acknowledge and interrupt
  logic acknowledge_sync;
  logic irq_sync;

  dsk_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  dsk_sync #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk(ring_clk),
    .d(core_irq),
    .q(irq_sync)
  );

  assign ring_irq = irq_sync & ~ring_reset;

  // incoming flit
  logic [3:0]  in_opcode;
  logic [5:0]  in_destination;
  logic [5:0]  in_source;
  logic [15:0] in_address;
  logic        for_node;
  logic        in_request;

  assign in_opcode = ring_in_data[63:60];
  assign in_destination = ring_in_data[59:54];
  assign in_source = ring_in_data[53:48];
  assign in_address = ring_in_data[47:32];
  assign for_node = ring_in_valid & (in_destination == RING_NODE);
  assign in_request = for_node & ((in_opcode == OPCODE_READ) | (in_opcode == OPCODE_WRITE));

  // request control
  logic [1:0] state;
  logic       response_pending;
  logic       response_error;
  logic [5:0] request_source;
  logic       node_idle;
  logic       start;
  logic       refuse;
  logic       send_response;

  assign node_idle = (state == STATE_IDLE) & ~response_pending;
  assign start = in_request & core_ready & node_idle;
  assign refuse = in_request & ~start;
  assign send_response = response_pending & ~(ring_in_valid & ~for_node) & ~refuse;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= STATE_RELEASE;
      request <= 1'b0;
      response_pending <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_sync | ~core_ready) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            response_pending <= 1'b1;
            response_error <= ~acknowledge_sync;
          end
        end
        default: begin
          if (~acknowledge_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      if (send_response) begin
        response_pending <= 1'b0;
      end
    end
  end

  // held request fields
  logic request_clk;

  dsk_clock_gate u_request_gate (
    .clk(ring_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= (in_opcode == OPCODE_WRITE);
    request_address <= in_address;
    request_data <= ring_in_data[31:0];
    request_source <= in_source;
  end

  // outgoing slot
  logic [3:0]  response_opcode;
  logic [31:0] response_data;

  always_comb begin
    if (response_error) begin
      response_opcode = OPCODE_ERROR;
    end else if (request_write) begin
      response_opcode = OPCODE_WRITE_RESPONSE;
    end else begin
      response_opcode = OPCODE_READ_RESPONSE;
    end
  end

  assign response_data = (response_error | request_write) ? 32'd0 : acknowledge_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 64'd0;
    end else if (ring_in_valid & ~for_node) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {(core_ready ? OPCODE_BUSY : OPCODE_ERROR), in_source, RING_NODE, in_address, 32'd0};
    end else if (send_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {response_opcode, request_source, RING_NODE, request_address, response_data};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 64'd0;
    end
  end

endmodule
