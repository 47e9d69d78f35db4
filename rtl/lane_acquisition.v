// Search for the eye when the timing loop has not locked the checker in time.
module lane_acquisition (
    input  wire               clk,
    input  wire               reset,
    input  wire signed [13:0] ted,
    input  wire               ted_valid,
    input  wire               locked,
    input  wire               loop_freeze,
    input  wire [1:0]         pattern,
    input  wire               host_write,      // any write to the lane
    output reg                searching,
    output reg                measuring,
    output wire               track,
    output reg                offset_on,
    output reg  signed [13:0] offset_negative,
    output wire               search_entry,
    output wire               search_step,
    output wire               search_lock,
    output wire               search_resume,   // lock lost while measuring
    output wire               integral_clear,
    output wire               checker_restart,
    output wire               preset,
    output wire [1:0]         preset_select    // 0 reset taps, 1 main 88 and h1 12, 2 main 128 and h1 20
);

    localparam [1:0] USER = 2'd2;
    localparam [1:0] OFF  = 2'd3;

    reg        [10:0] timeout;
    reg        [9:0]  dwell;
    reg        [1:0]  position;        // the position count modulo 3
    reg        [9:0]  measure_count;
    reg signed [21:0] measure_sum;

    assign track = !searching && !measuring;

    // EVENTS
    // Every decision is taken on a valid detector word, and a host write
    // overrides them all.
    wire word = ted_valid && !host_write;

    wire timeout_hold  = locked || loop_freeze || (pattern == OFF);
    wire dwell_end     = (pattern == USER) ? (dwell == 10'd1023) : (dwell == 10'd255);
    wire measure_start = measure_count[9];
    wire measure_end   = (measure_count == 10'd767);

    assign search_entry   = word && track && !timeout_hold && (timeout == 11'd2047);
    assign search_lock    = word && searching && locked;
    assign search_step    = word && searching && !locked && dwell_end;
    assign search_resume  = word && measuring && !locked;
    assign integral_clear = word && measuring && locked && measure_end;

    // PRESETS
    wire [1:0] next_position = (position == 2'd2) ? 2'd0 : position + 2'd1;

    assign preset          = search_entry || search_step || search_resume;
    assign preset_select   = search_entry ? 2'd0 : next_position;
    assign checker_restart = preset;

    // STATE
    always @(posedge clk) begin
        if (reset || host_write) begin
            searching <= 1'b0;
            measuring <= 1'b0;
        end else if (search_entry || search_resume) begin
            searching <= 1'b1;
            measuring <= 1'b0;
        end else if (search_lock) begin
            searching <= 1'b0;
            measuring <= 1'b1;
        end else if (integral_clear) begin
            measuring <= 1'b0;
        end
    end

    // TIMEOUT
    always @(posedge clk) begin
        if (reset || host_write || search_entry)
            timeout <= 11'd0;
        else if (word && track)
            timeout <= timeout_hold ? 11'd0 : timeout + 11'd1;
    end

    // DWELL AND POSITION
    always @(posedge clk) begin
        if (reset || host_write || search_entry || search_step || search_resume)
            dwell <= 10'd0;
        else if (word && searching && !locked)
            dwell <= dwell + 10'd1;
    end

    always @(posedge clk) begin
        if (reset || host_write || search_entry)
            position <= 2'd0;
        else if (search_step || search_resume)
            position <= next_position;
    end

    // MEASURE
    // Words 0 to 511 settle the taps and words 512 to 767 are summed.
    wire signed [21:0] measure_total = measure_sum + {{8{ted[13]}}, ted};
    wire signed [13:0] mean          = measure_total[21:8];

    always @(posedge clk) begin
        if (reset || host_write || search_lock) begin
            measure_count <= 10'd0;
            measure_sum   <= 22'sd0;
        end else if (word && measuring && locked) begin
            measure_count <= measure_count + 10'd1;
            if (measure_start)
                measure_sum <= measure_total;
        end
    end

    always @(posedge clk) begin
        if (reset || host_write) begin
            offset_on       <= 1'b0;
            offset_negative <= 14'sd0;
        end else if (integral_clear) begin
            offset_on       <= 1'b1;
            offset_negative <= -mean;
        end
    end

endmodule
