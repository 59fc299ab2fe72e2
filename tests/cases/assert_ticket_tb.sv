`timescale 1ns/1ps
// Case for the qae_ticket read assertions, which fail once a counter macro is read with no operation
module assert_ticket_tb;
  import qae_pkg::*;

  logic clk = 1'b0;
  logic rd_en = 1'b0;
  logic [QUEUE_W-1:0] rd_queue = '0;
  logic [QUEUE_W-1:0] s1_queue = '0;
  logic [63:0] s1_tail;
  logic [63:0] s1_head;
  logic [1:0] s1_tail_source;
  logic [1:0] s1_head_source;
  logic wr_en = 1'b0;
  logic [QUEUE_W-1:0] wr_queue = '0;
  logic [63:0] wr_value = '0;
  logic [63:0] counter [QUEUES];
  int reads = 0;

  always #0.625 clk = ~clk;

  qae_ticket dut (
    .clk                 (clk),
    .rd_en               (rd_en),
    .rd_queue            (rd_queue),
    .s1_queue            (s1_queue),
    .forward2_tail       (1'b0),
    .forward2_head       (1'b0),
    .forward2_queue      ('0),
    .forward2_tail_value ('0),
    .forward2_head_value ('0),
    .forward3_tail       (1'b0),
    .forward3_head       (1'b0),
    .forward3_queue      ('0),
    .forward3_tail_value ('0),
    .forward3_head_value ('0),
    .forward4_tail       (1'b0),
    .forward4_head       (1'b0),
    .forward4_queue      ('0),
    .forward4_tail_value ('0),
    .forward4_head_value ('0),
    .s1_tail             (s1_tail),
    .s1_head             (s1_head),
    .s1_tail_source      (s1_tail_source),
    .s1_head_source      (s1_head_source),
    .wr_tail_en          (wr_en),
    .wr_head_en          (wr_en),
    .wr_queue            (wr_queue),
    .wr_tail             (wr_value),
    .wr_head             (~wr_value)
  );

  // Every queue is written once, then read on about half of the cycles.
  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_queue = QUEUE_W'(q);
      wr_value = 64'(q) * 64'h0101_0101_0101_0101;
      counter[q] = wr_value;
    end
    @(negedge clk);
    wr_en = 1'b0;
    repeat (400) begin
      @(negedge clk);
      rd_en = $urandom_range(1) == 1;
      rd_queue = QUEUE_W'($urandom_range(QUEUES - 1));
      if (rd_en) begin
        s1_queue = rd_queue;
        @(negedge clk);
        rd_en = 1'b0;
        if (s1_tail != counter[s1_queue] || s1_head != ~counter[s1_queue]) begin
          $error("assert_ticket_tb: queue %0d read back wrong", s1_queue);
        end
        reads++;
      end
    end
    $display("assert_ticket_tb: %0d reads", reads);
    $display("CASE PASS");
    $finish;
  end

endmodule
