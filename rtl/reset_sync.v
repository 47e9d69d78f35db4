// Reset synchronizer, asserted asynchronously and released after two clock edges.
module reset_sync (
    input  wire clk,
    input  wire rst_n,       // raw, from the port
    output wire rst_sync_n
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    assign rst_sync_n = stage2_n;

endmodule
