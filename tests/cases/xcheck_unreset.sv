// Bad case for scripts/xcheck: cmd_ready comes from a flop that no reset sets
module qae (
  input  logic         clk_pa,
  input  logic         clk_pb,
  input  logic         clk_sel,
  output logic         clk_sel_ack,
  input  logic         rst_por_n,
  input  logic         clk_mesh,
  input  logic         rst_mesh_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         rst_q_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [95:0]  cpl_data,
  output logic         chi_txreq_flitv,
  output logic [79:0]  chi_txreq_flit,
  input  logic         chi_txreq_lcrdv,
  input  logic         chi_rxrsp_flitv,
  input  logic [38:0]  chi_rxrsp_flit,
  output logic         chi_rxrsp_lcrdv,
  output logic         chi_txrsp_flitv,
  output logic [38:0]  chi_txrsp_flit,
  input  logic         chi_txrsp_lcrdv,
  input  logic         chi_rxsnp_flitv,
  input  logic [61:0]  chi_rxsnp_flit,
  output logic         chi_rxsnp_lcrdv,
  input  logic         chi_rxdat_flitv,
  input  logic [296:0] chi_rxdat_flit,
  output logic         chi_rxdat_lcrdv,
  output logic         chi_txdat_flitv,
  output logic [296:0] chi_txdat_flit,
  input  logic         chi_txdat_lcrdv
);

  logic ready_q;

  always_ff @(posedge clk_mesh) begin
    ready_q <= ready_q;
  end

  assign cmd_ready = ready_q;
  assign clk_sel_ack = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign scan_out = '0;
  assign cpl_valid = 1'b0;
  assign cpl_data = '0;
  assign chi_txreq_flitv = 1'b0;
  assign chi_txreq_flit = '0;
  assign chi_rxrsp_lcrdv = 1'b0;
  assign chi_txrsp_flitv = 1'b0;
  assign chi_txrsp_flit = '0;
  assign chi_rxsnp_lcrdv = 1'b0;
  assign chi_rxdat_lcrdv = 1'b0;
  assign chi_txdat_flitv = 1'b0;
  assign chi_txdat_flit = '0;

endmodule
