// Compared-word, bit-error and symbol-error counters of one lane with their snapshots.
module error_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [15:0] rx_err,         // top port registers
    input  wire        rx_valid,
    input  wire        rx_lock,

    input  wire        snapshot,
    input  wire        clear,
    input  wire        preset_strobe,
    input  wire [2:0]  preset_index,
    input  wire [31:0] preset_data,
    input  wire        read_strobe,
    input  wire [2:0]  read_index,
    output reg  [31:0] read_word
);

    // INCREMENTS
    wire counting = rx_valid & rx_lock;

    reg [4:0] bit_ones;
    reg [3:0] symbol_ones;
    integer k;

    always @(*) begin
        bit_ones = 5'd0;
        symbol_ones = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
            bit_ones = bit_ones + {4'd0, rx_err[2*k]} + {4'd0, rx_err[2*k+1]};
            symbol_ones = symbol_ones + {3'd0, rx_err[2*k] | rx_err[2*k+1]};
        end
    end

    reg       count_enable;
    reg [4:0] bit_increment;
    reg [3:0] symbol_increment;

    always @(posedge clk) begin
        if (reset) begin
            count_enable <= 1'b0;
            bit_increment <= 5'd0;
            symbol_increment <= 4'd0;
        end else begin
            count_enable <= counting;
            bit_increment <= counting ? bit_ones : 5'd0;
            symbol_increment <= counting ? symbol_ones : 4'd0;
        end
    end

    // COUNTERS
    wire counter_clk;

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (count_enable | clear | preset_strobe),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    wire [14:0] increments = {1'b0, symbol_increment, bit_increment, 4'd0, count_enable};
    wire [146:0] live;                 // overflow and count of counters 0 to 2

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_counter
            reg  [47:0] count;
            reg         overflow;
            wire [48:0] sum = {1'b0, count} + {44'd0, increments[5*c +: 5]};
            wire        preset_low = preset_strobe && preset_index == 2 * c;
            wire        preset_high = preset_strobe && preset_index == 2 * c + 1;

            always @(posedge counter_clk) begin
                if (reset || clear) begin
                    count <= 48'd0;
                    overflow <= 1'b0;
                end else if (preset_low) begin
                    count[31:0] <= preset_data;
                end else if (preset_high) begin
                    count[47:32] <= preset_data[15:0];
                    overflow <= preset_data[31];
                end else begin
                    count <= sum[47:0];
                    overflow <= overflow | sum[48];
                end
            end

            assign live[49*c +: 49] = {overflow, count};
        end
    endgenerate

    // SNAPSHOT
    wire snapshot_clk;
    reg  [146:0] held;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // No reset term here. The gate is open during reset, so the snapshot copies
    // the cleared counts from the second reset cycle on.
    always @(posedge snapshot_clk) begin
        held <= live;
    end

    // READ
    wire [48:0] selected = read_index[2:1] == 2'd0 ? held[48:0] : read_index[2:1] == 2'd1 ? held[97:49] : held[146:98];

    always @(posedge clk) begin
        if (read_strobe) begin
            if (read_index[2:1] == 2'd3)
                read_word <= 32'd0;
            else if (read_index[0])
                read_word <= {selected[48], 15'd0, selected[47:32]};
            else
                read_word <= selected[31:0];
        end
    end

endmodule
