module dsk_top_probe_queue (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [3:0]  probe_valid,
  input  logic [15:0] probe_source,
  input  logic [23:0] probe_path,
  input  logic [63:0] probe_latency,
  output logic        head_valid,
  output logic [3:0]  head_source,
  output logic [5:0]  head_path,
  output logic [15:0] head_latency,
  input  logic        head_pop
);

  localparam int REPORT_WIDTH = 26;
  localparam int DEPTH = 16;

  // report registers at the slice boundary
  logic [3:0]                   report_valid;
  logic [3:0][REPORT_WIDTH-1:0] report;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_valid <= 4'd0;
    end else begin
      report_valid <= probe_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_report
    logic                    report_clk;
    logic [REPORT_WIDTH-1:0] report_value;

    dsk_clock_gate u_report_gate (
      .clk(core_clk),
      .enable(probe_valid[k]),
      .test_enable(scan_en),
      .gated_clk(report_clk)
    );

    always_ff @(posedge report_clk) begin
      report_value <= {probe_source[4*k +: 4], probe_path[6*k +: 6], probe_latency[16*k +: 16]};
    end

    assign report[k] = report_value;
  end

  // slot of each report, slice 0 first
  logic [4:0]      count;
  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [4:0]      free;
  logic [3:0][2:0] offset;
  logic [3:0]      accept;
  logic [2:0]      accepted;
  logic [3:0][3:0] slot;

  assign free = 5'(DEPTH) - count;

  assign offset[0] = 3'd0;
  assign offset[1] = {2'd0, report_valid[0]};
  assign offset[2] = {2'd0, report_valid[0]} + {2'd0, report_valid[1]};
  assign offset[3] = {2'd0, report_valid[0]} + {2'd0, report_valid[1]} + {2'd0, report_valid[2]};

  always_comb begin
    accepted = 3'd0;
    for (int k = 0; k < 4; k++) begin
      accept[k] = report_valid[k] & ({2'd0, offset[k]} < free);
      slot[k] = write_pointer + {1'b0, offset[k]};
      accepted = accepted + {2'd0, accept[k]};
    end
  end

  // entries
  logic [DEPTH-1:0][REPORT_WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                    entry_write;
    logic [REPORT_WIDTH-1:0] entry_data;
    logic                    entry_clk;
    logic [REPORT_WIDTH-1:0] entry_value;

    always_comb begin
      entry_write = 1'b0;
      entry_data = '0;
      for (int k = 0; k < 4; k++) begin
        if (accept[k] & (slot[k] == 4'(e))) begin
          entry_write = 1'b1;
          entry_data = entry_data | report[k];
        end
      end
    end

    dsk_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_data;
    end

    assign entry[e] = entry_value;
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count <= 5'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      count <= count + {2'd0, accepted} - {4'd0, head_pop};
      write_pointer <= write_pointer + {1'b0, accepted};
      read_pointer <= read_pointer + {3'd0, head_pop};
    end
  end

  assign head_valid = (count != 5'd0);
  assign {head_source, head_path, head_latency} = entry[read_pointer];

endmodule
