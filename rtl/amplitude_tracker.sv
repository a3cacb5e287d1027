// Replica subtract and amplitude estimate for one rail (I or Q).
// The replica is r * (amp >>> 8), where r = +1 or -1 is the decision times the
// subcarrier sign. The estimate moves towards r * sample * 256 by its error shifted right
// by the step shift, once per replayed sample, after the cleaned value has used it.
module amplitude_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        valid,
    input  logic        replica_negative,
    input  logic        cancel_en,
    input  logic [3:0]  step_shift,
    input  logic [15:0] sample,
    output logic [15:0] cleaned,
    output logic [15:0] amplitude
);

    logic signed [23:0] estimate;
    logic signed [15:0] replica;
    logic signed [16:0] difference;
    logic signed [16:0] target;
    logic signed [23:0] estimate_next;
    logic               estimate_clk;

    // Cleaned sample, saturated to 16 bits
    assign replica = estimate[23:8];
    assign difference = replica_negative ? (17'(signed'(sample)) + 17'(replica)) : (17'(signed'(sample)) - 17'(replica));

    always_comb begin
        if (!cancel_en) begin
            cleaned = sample;
        end else if (difference > 17'sd32767) begin
            cleaned = 16'h7FFF;
        end else if (difference < -17'sd32768) begin
            cleaned = 16'h8000;
        end else begin
            cleaned = difference[15:0];
        end
    end

    // Estimate update, split so that the estimate's own carry chain is the only long one.
    // With T = target * 256 and A = estimate, both split at bit s into high and low parts,
    // (T - A) >>> s = (T >>> s) - (A >>> s) - (low(T) < low(A)), which is exact.
    logic signed [25:0] target_scaled;
    logic signed [25:0] estimate_wide;
    logic        [14:0] low_mask;
    logic               borrow;

    assign target = replica_negative ? -17'(signed'(sample)) : 17'(signed'(sample));
    assign target_scaled = 26'(signed'({target, 8'd0}));
    assign estimate_wide = 26'(estimate);
    assign low_mask = ~(15'h7FFF << step_shift);
    assign borrow = (target_scaled[14:0] & low_mask) < (estimate_wide[14:0] & low_mask);
    assign estimate_next = estimate - 24'(estimate_wide >>> step_shift) + 24'(target_scaled >>> step_shift) - 24'(borrow);

    clock_gate u_estimate_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(gate_test),
        .gated_clk(estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate <= '0;
        end else begin
            estimate <= estimate_next;
        end
    end

    assign amplitude = estimate[23:8];

endmodule
