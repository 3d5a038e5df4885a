// ----------------------------------------------------------------------------
// mcw_part_inflight.sv : oldest in-flight epoch of the partition
// ----------------------------------------------------------------------------

module mcw_part_inflight #(
  parameter int HOLD = 24
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] stamp,
  input  logic        handoff,
  input  logic [15:0] handoff_epoch,
  input  logic        queue_valid,
  input  logic [15:0] queue_epoch,
  input  logic        cell_valid,
  input  logic [15:0] cell_epoch,
  input  logic        lookup_valid,
  input  logic [15:0] lookup_epoch,
  output logic        infl_valid,
  output logic [15:0] infl_epoch
);

  logic [HOLD-1:0] line_valid;
  logic [15:0]     line_epoch [HOLD];
  logic [15:0]     oldest;

  // Handed-off epochs, held until a reader's watermark can carry them
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[HOLD-2:0], handoff};
    end
  end

  always_ff @(posedge clock) begin
    line_epoch[0] <= handoff_epoch;
    for (int i = 1; i < HOLD; i++) begin
      line_epoch[i] <= line_epoch[i-1];
    end
  end

  // Oldest handed-off epoch: the valid stage furthest down the line
  logic [15:0] line_oldest;
  logic        line_any;

  always_comb begin
    line_any    = 1'b0;
    line_oldest = 16'd0;
    for (int i = HOLD - 1; i >= 0; i--) begin
      if (line_valid[i] && !line_any) begin
        line_oldest = line_oldest | line_epoch[i];
      end
      line_any = line_any || line_valid[i];
    end
  end

  // Epochs leave in write order, so the first holder in that order is the oldest
  always_comb begin
    if (line_any) begin
      oldest = line_oldest;
    end else if (queue_valid) begin
      oldest = queue_epoch;
    end else if (cell_valid) begin
      oldest = cell_epoch;
    end else if (lookup_valid) begin
      oldest = lookup_epoch;
    end else begin
      oldest = stamp;
    end
  end

  // The term stays valid through BIST with the stamp epoch. Dropped, it lets
  // gwm pass the epoch that the first cells after the BIST are stamped with.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      infl_valid <= 1'b1;
      infl_epoch <= 16'd0;
    end else begin
      infl_valid <= 1'b1;
      infl_epoch <= oldest;
    end
  end

endmodule
