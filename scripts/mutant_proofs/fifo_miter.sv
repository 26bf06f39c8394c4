// Merge FIFO of lane 0 beside its mutant, both on the same inputs
module fifo_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [35:0] push_data,
  input  logic        pop
);

  logic [35:0] original_head;
  logic [35:0] mutant_head;
  logic [3:0]  original_count;
  logic [3:0]  mutant_count;

  ard_fifo #(
    .WIDTH (36),
    .DEPTH (10)
  ) u_original (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (original_head),
    .count     (original_count)
  );

  ard_fifo_mutant #(
    .WIDTH (36),
    .DEPTH (10)
  ) u_mutant (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (mutant_head),
    .count     (mutant_count)
  );

  // Compare from the first edge in reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The merge pops only while the buffer count is not zero
  always_comb begin
    if (reset_n && pop) begin
      assume (original_count != 4'd0);
    end
  end

  always_comb begin
    if (reset_seen) begin
`ifdef BIT_30
      assert (mutant_count == original_count && (original_count == 4'd0 || mutant_head[30] == original_head[30]));
`else
      assert ({mutant_head[35:31], mutant_head[29:0]} == {original_head[35:31], original_head[29:0]});
`endif
    end
  end

endmodule
