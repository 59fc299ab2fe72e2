// Four-state check: no control output of qae is unknown once reset has acted
`timescale 1ns / 1ps

module qae_xcheck_tb;

  logic clk_pa = 1'b0;
  logic clk_pb = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sel = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.625 clk_pa = ~clk_pa;
  always #1.25 clk_pb = ~clk_pb;
  always #0.5 clk_mesh = ~clk_mesh;
  always #5 clk_reg = ~clk_reg;

  // Idle handshakes, and every data input left unknown, so that an unknown
  // that leaks from a data bus into a control output shows too.
  logic clk_sel_ack;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  logic cmd_ready;
  logic cpl_valid;
  logic [95:0] cpl_data;
  logic chi_txreq_flitv;
  logic [79:0] chi_txreq_flit;
  logic chi_rxrsp_lcrdv;
  logic chi_txrsp_flitv;
  logic [38:0] chi_txrsp_flit;
  logic chi_rxsnp_lcrdv;
  logic chi_rxdat_lcrdv;
  logic chi_txdat_flitv;
  logic [296:0] chi_txdat_flit;

  qae dut (
    .clk_pa(clk_pa),
    .clk_pb(clk_pb),
    .clk_sel(clk_sel),
    .clk_sel_ack(clk_sel_ack),
    .rst_por_n(rst_por_n),
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rst_q_n(rst_q_n),
    .reg_req(1'b0),
    .reg_wr(1'bx),
    .reg_addr(12'bx),
    .reg_wdata(32'bx),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'bx),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(128'bx),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .chi_txreq_flitv(chi_txreq_flitv),
    .chi_txreq_flit(chi_txreq_flit),
    .chi_txreq_lcrdv(1'b0),
    .chi_rxrsp_flitv(1'b0),
    .chi_rxrsp_flit(39'bx),
    .chi_rxrsp_lcrdv(chi_rxrsp_lcrdv),
    .chi_txrsp_flitv(chi_txrsp_flitv),
    .chi_txrsp_flit(chi_txrsp_flit),
    .chi_txrsp_lcrdv(1'b0),
    .chi_rxsnp_flitv(1'b0),
    .chi_rxsnp_flit(62'bx),
    .chi_rxsnp_lcrdv(chi_rxsnp_lcrdv),
    .chi_rxdat_flitv(1'b0),
    .chi_rxdat_flit(297'bx),
    .chi_rxdat_lcrdv(chi_rxdat_lcrdv),
    .chi_txdat_flitv(chi_txdat_flitv),
    .chi_txdat_flit(chi_txdat_flit),
    .chi_txdat_lcrdv(1'b0)
  );

  logic [9:0] control;
  assign control = {cmd_ready, cpl_valid, chi_txreq_flitv, chi_rxrsp_lcrdv, chi_txrsp_flitv,
                    chi_rxsnp_lcrdv, chi_rxdat_lcrdv, chi_txdat_flitv, reg_ack, clk_sel_ack};

  localparam string NAMES [10] = '{"cmd_ready", "cpl_valid", "chi_txreq_flitv", "chi_rxrsp_lcrdv",
                                   "chi_txrsp_flitv", "chi_rxsnp_lcrdv", "chi_rxdat_lcrdv",
                                   "chi_txdat_flitv", "reg_ack", "clk_sel_ack"};

  logic checking = 1'b0;
  int unknown_samples = 0;

  always @(negedge clk_mesh) begin
    if (checking && $isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        for (int i = 0; i < 10; i++) begin
          if ($isunknown(control[9 - i])) begin
            $display("XCHECK unknown %s at %0t", NAMES[i], $time);
          end
        end
      end
    end
  end

  // The selector needs its power-on reset released before clk_q runs, so
  // rst_por_n goes first. Checking starts while the other resets are still
  // held, after ten clk_reg cycles, and goes on well past their release.
  initial begin
    #20 rst_por_n = 1'b1;
    #130 checking = 1'b1;
    #50 rst_mesh_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_q_n = 1'b1;
    #1000;
    if (unknown_samples == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d clk_mesh samples with an unknown control output", unknown_samples);
    end
    $finish;
  end

endmodule
