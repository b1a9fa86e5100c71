`timescale 1ns/1ps

module bank_reset_tb;

  localparam realtime PERIOD = 1.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        rsp_valid;
  logic        rsp_hit;
  logic [1:0]  rsp_slot;
  logic [19:0] rsp_action;
  logic        rsp_error;
  logic        rsp_refused;
  logic        rsp_bucket_valid;
  logic [511:0] rsp_bucket;
  logic [3:0]  rsp_bucket_hits;
  logic        rsp_credit;
  logic        rsp_clearing;

  // kept apart from top_reset_tb.sv: one clock and one reset, and the
  // outputs are checked from the second edge in reset on
  hfc_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_lookup        (1'b0),
    .req_lookup_bucket (8'd0),
    .req_key           (104'd0),
    .req_op            (3'd0),
    .req_bucket        (8'd0),
    .req_slot          (2'd0),
    .req_entry         (128'd0),
    .req_hit           (1'b0),
    .req_word          (6'd0),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_slot          (rsp_slot),
    .rsp_action        (rsp_action),
    .rsp_error         (rsp_error),
    .rsp_refused       (rsp_refused),
    .rsp_bucket_valid  (rsp_bucket_valid),
    .rsp_bucket        (rsp_bucket),
    .rsp_bucket_hits   (rsp_bucket_hits),
    .rsp_credit        (rsp_credit),
    .rsp_clearing      (rsp_clearing),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          ()
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [6:0] control;
  assign control = {rsp_valid, rsp_hit, rsp_error, rsp_refused, rsp_bucket_valid, rsp_credit, rsp_clearing};

  int unknown;
  int clear_cycles;

  // rst_n passes one register before the output registers take it, so the
  // outputs are known from the second edge in reset on
  initial begin
    unknown = 0;
    clear_cycles = 0;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (cycle >= 2 && $isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $error("cycle %0d: control outputs valid hit error refused bucket_valid credit clearing are %b",
                 cycle, control);
        end
      end
      if (cycle > RESET_CYCLES && rsp_clearing === 1'b1) begin
        clear_cycles++;
      end
    end
    $display("reset: rsp_clearing high for %0d cycles after reset", clear_cycles);
    if (unknown == 0) begin
      $display("reset: every control output is known from the second edge in reset on");
    end else begin
      $error("reset: control outputs unknown in %0d cycles", unknown);
    end
    $finish;
  end

endmodule
