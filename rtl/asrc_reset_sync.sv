// Reset synchronizer, with a choice of asynchronous or synchronous assertion.
module asrc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Synchronous assertion keeps every reset edge on a clock edge of the domain, so paths
  // through cleared registers into the other synchronous domain are timed.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // TEST-MODE EXIT
  // test_mode falls at no fixed time in this domain, and scan leaves the stages at any value,
  // so the domain stays in reset until two cycles of its clock have seen test_mode low.
  logic exit_stage1;
  logic exit_stage2;

  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      exit_stage1 <= 1'b0;
      exit_stage2 <= 1'b0;
    end else begin
      exit_stage1 <= 1'b1;
      exit_stage2 <= exit_stage1;
    end
  end

  // In test mode the pin drives the domain's resets directly
  assign rst_n_out = test_mode ? rst_n_in : (stage2 & exit_stage2);

endmodule
