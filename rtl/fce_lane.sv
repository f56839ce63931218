// Fail lane: descramble permutation into the lane register (L1)
module fce_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [159:0] select,
    input  logic         fail_valid,
    input  logic [31:0]  fail_data,
    output logic         lane_valid,
    output logic [31:0]  lane_data
);

    // Output bit i takes raw bit select[5i+4:5i]
    logic [31:0] permuted;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            permuted[i] = fail_data[select[5*i +: 5]];
        end
    end

    // Lane register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_data  <= '0;
        end else begin
            lane_valid <= fail_valid & enable;
            lane_data  <= permuted;
        end
    end

endmodule
