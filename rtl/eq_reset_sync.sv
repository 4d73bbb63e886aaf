module eq_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  // output stage
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        second <= 1'b0;
      end else begin
        second <= first;
      end
    end
  end else begin : g_sync
    // no clear here, so a reset from another domain asserts at the next edge of this clock
    always_ff @(posedge clk) begin
      second <= first;
    end
  end

  // reset pins stay under port control during scan
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
