// Shift through every scan chain of the qae netlist
`timescale 1ns / 1ps

module qae_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int ALTERNATING = 64;

  logic clk_pa = 1'b0;
  logic clk_pb = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional clocks keep running at their own rates, so a test mux that
  // fails to pick scan_clk shows as a wrong shift rather than a stopped chain.
  always #0.625 clk_pa = ~clk_pa;
  always #1.25 clk_pb = ~clk_pb;
  always #0.5 clk_mesh = ~clk_mesh;
  always #3.7 clk_reg = ~clk_reg;

  qae dut (
    .clk_pa(clk_pa),
    .clk_pb(clk_pb),
    .clk_sel(1'b0),
    .clk_sel_ack(),
    .rst_por_n(1'b1),
    .clk_mesh(clk_mesh),
    .rst_mesh_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
    .rst_q_n(1'b1),
    .reg_req(1'b0),
    .reg_wr(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_data(128'b0),
    .cpl_valid(),
    .cpl_ready(1'b0),
    .cpl_data(),
    .chi_txreq_flitv(),
    .chi_txreq_flit(),
    .chi_txreq_lcrdv(1'b0),
    .chi_rxrsp_flitv(1'b0),
    .chi_rxrsp_flit(39'b0),
    .chi_rxrsp_lcrdv(),
    .chi_txrsp_flitv(),
    .chi_txrsp_flit(),
    .chi_txrsp_lcrdv(1'b0),
    .chi_rxsnp_flitv(1'b0),
    .chi_rxsnp_flit(62'b0),
    .chi_rxsnp_lcrdv(),
    .chi_rxdat_flitv(1'b0),
    .chi_rxdat_flit(297'b0),
    .chi_rxdat_lcrdv(),
    .chi_txdat_flitv(),
    .chi_txdat_flit(),
    .chi_txdat_lcrdv(1'b0)
  );

  // traced chains
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("chain%0d_parity=%%d", chain), parity[chain])) begin
        parity[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // pattern, alternating first and then pseudo-random
  logic pattern [CHAINS][$];
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    if (cycle <= ALTERNATING) begin
      return logic'((cycle + chain) % 2);
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // results per chain
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  task automatic check_sample(int chain, int cycle, logic value);
    logic expected;
    if (measured[chain] == 0 && !$isunknown(value)) begin
      measured[chain] = cycle;
    end
    if (length[chain] == 0 || cycle < length[chain]) begin
      return;
    end
    expected = pattern[chain][cycle - length[chain] + 1] ^ logic'(parity[chain]);
    compared[chain]++;
    if ($isunknown(value)) begin
      unknowns[chain]++;
      if (unknowns[chain] <= 3) begin
        $display("SCAN chain %0d cycle %0d: scan_out is %b", chain, cycle, value);
      end
    end else if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, value, expected);
      end
    end
  endtask

  // Bit k of a chain's pattern is applied before rising edge k, and scan_out is
  // sampled before the falling edge. From edge L on, the last flop of a chain of
  // L flops holds bit k-L+1. Every flop starts unknown, so the first known
  // sample also measures the length.
  int cycles;
  int failed = 0;

  initial begin
    #1;
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 + 32'(chain) * 32'h85eb_ca6b;
      pattern[chain].push_back(1'b0);
      measured[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    #19;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain, cycle));
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_sample(chain, cycle, scan_out[chain]);
      end
      #1 scan_clk = 1'b0;
    end

    // verdicts
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string reason;
      verdict = "PASS";
      reason = "";
      if (length[chain] == 0) begin
        verdict = "FAIL";
        reason = ", no traced chain";
      end else if (measured[chain] == 0) begin
        verdict = "FAIL";
        reason = ", scan_out never known";
      end else if (measured[chain] != length[chain]) begin
        verdict = "FAIL";
        reason = ", measured length differs from the traced one";
      end else if (unknowns[chain] != 0 || mismatches[chain] != 0 || compared[chain] == 0) begin
        verdict = "FAIL";
      end
      if (verdict != "PASS") begin
        failed++;
      end
      $display("CHAIN %0d length %0d measured %0d parity %0d compared %0d mismatches %0d unknown %0d %s%s",
               chain, length[chain], measured[chain], parity[chain], compared[chain], mismatches[chain],
               unknowns[chain], verdict, reason);
    end
    $display("SCAN %0d cycles of scan_clk", cycles);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
