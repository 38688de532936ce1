`ifndef SCAN_DUT
`define SCAN_DUT dsk_slice
`endif

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter bit RING = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int WINDOW = 64;
  localparam int ERROR_LIMIT = 40;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks take the shift clock, resets stay released, and test_mode makes the reset
  // synchronizers pass the released ports. Functional inputs float: with scan_en at 1 no
  // flip-flop takes its D input.
  if (RING) begin : gen_two_clocks
    `SCAN_DUT u_dut (
      .core_clk(shift_clk),
      .core_rst_n(1'b1),
      .ring_clk(shift_clk),
      .ring_rst_n(1'b1),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : gen_one_clock
    `SCAN_DUT u_dut (
      .core_clk(shift_clk),
      .core_rst_n(1'b1),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  initial begin
    forever begin
      #(SHIFT_PERIOD / 2);
      shift_clk = ~shift_clk;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  // per chain: the bits shifted in, the last WINDOW bits in and out, and where each window
  // of input bits ended, so that a window seen on scan_out gives the chain's length
  bit                in_history [CHAINS][];
  bit [WINDOW-1:0]   in_window [CHAINS];
  logic [WINDOW-1:0] out_window [CHAINS];
  int                window_end [CHAINS][bit [WINDOW-1:0]];
  bit                locked [CHAINS];
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                checked [CHAINS];
  int                unknown_samples [CHAINS];

  int shift_limit = 4096;
  int scan_flops = -1;
  int cycle = 0;
  int last_lock = 0;
  int longest_lock = 0;

  // Each negative edge samples scan_out and then drives the next scan_in bit, so a chain of
  // n flip-flops returns the bit driven in cycle t in cycle t + n.
  initial begin
    void'($value$plusargs("shift_limit=%d", shift_limit));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    foreach (in_history[chain]) begin
      in_history[chain] = new[shift_limit + 1];
    end

    forever begin
      @(negedge shift_clk);

      // sample
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out_bit;
        out_bit = scan_out[chain];
        out_window[chain] = {out_window[chain][WINDOW-2:0], out_bit};
        if ($isunknown(out_bit)) begin
          unknown_samples[chain]++;
        end
        if (locked[chain]) begin
          bit expected;
          expected = in_history[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (out_bit !== expected) begin
            fail($sformatf("chain %0d, cycle %0d: scan_out is %b, the bit shifted in %0d cycles before gives %b",
                           chain, cycle, out_bit, length[chain], expected));
          end
        end else if (cycle >= WINDOW && !$isunknown(out_window[chain])) begin
          if (window_end[chain].exists(out_window[chain])) begin
            locked[chain] = 1;
            inverted[chain] = 0;
            length[chain] = cycle - window_end[chain][out_window[chain]];
          end else if (window_end[chain].exists(~out_window[chain])) begin
            locked[chain] = 1;
            inverted[chain] = 1;
            length[chain] = cycle - window_end[chain][~out_window[chain]];
          end
          if (locked[chain]) begin
            checked[chain] = WINDOW;
            last_lock = cycle;
            longest_lock = (length[chain] > longest_lock) ? length[chain] : longest_lock;
          end
        end
      end

      // done once every chain has passed on as many bits again as it holds
      if (cycle >= shift_limit) break;
      if (locked.and() && cycle >= last_lock + WINDOW + longest_lock) break;

      // drive
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit in_bit;
        in_bit = 1'($urandom);
        in_history[chain][cycle] = in_bit;
        in_window[chain] = {in_window[chain][WINDOW-2:0], in_bit};
        if (cycle >= WINDOW - 1) begin
          window_end[chain][in_window[chain]] = cycle;
        end
        scan_in[chain] = in_bit;
      end
      cycle++;
    end

    // report
    begin
      int total;
      int longest;
      total = 0;
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (locked[chain]) begin
          $display("chain %0d: %0d flip-flops, %s, %0d bits checked", chain, length[chain],
                   inverted[chain] ? "inverting" : "not inverting", checked[chain]);
          total += length[chain];
          longest = (length[chain] > longest) ? length[chain] : longest;
          if (inverted[chain] != length[chain][0]) begin
            $display("chain %0d: an odd number of inverters besides the flip-flops", chain);
          end
        end else begin
          fail($sformatf("chain %0d: scan_out does not repeat scan_in within %0d cycles, so it is cut, crossed, stuck or longer (unknown in %0d cycles, last %b)",
                         chain, cycle, unknown_samples[chain], out_window[chain][0]));
        end
      end
      if (scan_flops >= 0 && locked.and() && total != scan_flops) begin
        fail($sformatf("the chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total, scan_flops));
      end
      $display("scan shift: %0d chains, %0d flip-flops on them, longest %0d, %0d shift cycles, %0d errors",
               CHAINS, total, longest, cycle, errors);
      if (errors > 0) begin
        $error("scan shift: FAIL");
      end else begin
        $display("scan shift: PASS");
      end
    end
    $finish;
  end

endmodule
