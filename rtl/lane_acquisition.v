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
    input  wire               signal,
    output reg                searching,
    output reg                measuring,
    output wire               track,
    output reg                offset_on,
    output reg  signed [13:0] offset_negative,
    output wire               search_entry,
    output wire               search_step,     // +1/16 UI
    output wire               search_shift,    // with search_step, +3/32 UI
    output wire               search_back,     // -1/16 UI
    output wire               search_centre,   // back by (width + 1)/32 UI
    output reg  [3:0]         width,           // open positions walked
    output wire               integral_clear,
    output wire               checker_restart,
    output wire               preset,
    output wire [2:0]         preset_select,
    output wire [1:0]         walk_state,      // while searching
    output reg                no_eye
);

    localparam [1:0] USER = 2'd2;
    localparam [1:0] OFF  = 2'd3;

    localparam [1:0] SCAN   = 2'd0;
    localparam [1:0] BACK   = 2'd1;
    localparam [1:0] WIDTH  = 2'd2;
    localparam [1:0] CENTRE = 2'd3;

    reg        [10:0] timeout;
    reg        [9:0]  dwell;
    reg        [1:0]  walk;
    reg        [2:0]  preset_index;    // 0 to 4
    reg               retried;         // second dwell at this position taken
    reg        [6:0]  scan_steps;      // 0 to 79
    reg               shifted;         // grid offset by 1/32 UI
    reg        [9:0]  measure_count;
    reg signed [21:0] measure_sum;

    assign track = !searching && !measuring;

    // EVENTS
    // Every decision is taken on a valid detector word, and a host write
    // overrides them all.
    wire word = ted_valid && !host_write;

    wire timeout_hold  = locked || loop_freeze || (pattern == OFF) || !signal;
    wire dwell_end     = (pattern == USER) ? (dwell == 10'd1023) : (dwell == 10'd255);
    wire measure_start = measure_count[9];
    wire measure_end   = (measure_count == 10'd767);

    wire search_word = word && searching && signal;
    wire idle        = word && searching && !signal;
    wire open        = search_word && locked;
    wire closed      = search_word && !locked && dwell_end;
    wire walk_full   = (width == 4'd14);

    // The first 8 words of a dwell were sampled before the move, so they
    // restart the checker and reload the preset as a word without signal does.
    wire skip = search_word && !locked && (dwell[9:3] == 7'd0);

    wire centred      = open && (walk == CENTRE);
    wire scan_found   = open && (walk == SCAN);
    wire back_full    = open && (walk == BACK) && walk_full;
    wire width_full   = open && (walk == WIDTH) && walk_full;
    wire back_open    = open && (walk == BACK) && !walk_full;
    wire width_open   = open && (walk == WIDTH) && !walk_full;
    wire back_closed  = closed && (walk == BACK);
    wire width_closed = closed && (walk == WIDTH) && (width != 4'd0);
    wire retry        = closed && !retried && (((walk == WIDTH) && (width == 4'd0)) || (walk == CENTRE));
    wire scan_next    = closed && !back_closed && !width_closed && !retry;
    wire unlock       = word && measuring && !locked;
    wire measure_back = unlock && !retried;
    wire resume       = unlock && retried;

    wire to_width    = back_full || back_closed;
    wire next_preset = scan_next || resume;
    wire grid_end    = next_preset && (scan_steps == 7'd79);
    wire give_up     = grid_end && shifted;
    wire hold        = retry || measure_back;

    assign search_entry   = word && track && !timeout_hold && (timeout == 11'd2047);
    assign search_step    = to_width || width_open || (next_preset && !give_up);
    assign search_shift   = grid_end && !shifted;
    assign search_back    = scan_found || back_open;
    assign search_centre  = width_full || width_closed;
    assign integral_clear = word && measuring && locked && signal && measure_end;
    assign walk_state     = searching ? walk : SCAN;

    // PRESETS
    wire [2:0] preset_after = (preset_index == 3'd4) ? 3'd0 : preset_index + 3'd1;
    wire       move         = search_entry || search_step || search_back || search_centre;

    assign preset          = move || hold || give_up || idle || skip;
    assign preset_select   = (search_entry || give_up) ? 3'd0 : next_preset ? preset_after : preset_index;
    assign checker_restart = preset;

    // STATE
    always @(posedge clk) begin
        if (reset || host_write) begin
            searching <= 1'b0;
            measuring <= 1'b0;
        end else if (give_up) begin
            searching <= 1'b0;
            measuring <= 1'b0;
        end else if (search_entry || unlock) begin
            searching <= 1'b1;
            measuring <= 1'b0;
        end else if (centred) begin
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

    // DWELL
    always @(posedge clk) begin
        if (reset || host_write || move || hold || idle)
            dwell <= 10'd0;
        else if (search_word && !locked)
            dwell <= dwell + 10'd1;
    end

    // RETRY AND GRID
    always @(posedge clk) begin
        if (reset || host_write || move)
            retried <= 1'b0;
        else if (hold)
            retried <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset || host_write || search_entry) begin
            scan_steps <= 7'd0;
            shifted    <= 1'b0;
        end else if (grid_end) begin
            scan_steps <= 7'd0;
            shifted    <= 1'b1;
        end else if (next_preset) begin
            scan_steps <= scan_steps + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || host_write)
            no_eye <= 1'b0;
        else if (give_up)
            no_eye <= 1'b1;
        else if (word && locked && !searching)
            no_eye <= 1'b0;
    end

    // WALK ACROSS THE EYE
    always @(posedge clk) begin
        if (reset || host_write || search_entry || next_preset)
            walk <= SCAN;
        else if (scan_found)
            walk <= BACK;
        else if (to_width)
            walk <= WIDTH;
        else if (search_centre)
            walk <= CENTRE;
    end

    always @(posedge clk) begin
        if (reset || host_write || scan_found || to_width)
            width <= 4'd0;
        else if (back_open || width_open)
            width <= width + 4'd1;
    end

    always @(posedge clk) begin
        if (reset || host_write || search_entry || give_up)
            preset_index <= 3'd0;
        else if (next_preset)
            preset_index <= preset_after;
    end

    // MEASURE
    // Words 0 to 511 settle the taps and words 512 to 767 are summed.
    wire signed [21:0] measure_total = measure_sum + {{8{ted[13]}}, ted};
    wire signed [13:0] mean          = measure_total[21:8];

    always @(posedge clk) begin
        if (reset || host_write || centred) begin
            measure_count <= 10'd0;
            measure_sum   <= 22'sd0;
        end else if (word && measuring && locked && signal) begin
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
