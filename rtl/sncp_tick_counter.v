// Frame tick counter

module sncp_tick_counter (
    input clk,
    input rst,
    input frame_pulse,
    input [23:0] tick_period,
    input pass_start,
    output reg [7:0] pass_ticks
);

reg [23:0] frame_count;
reg [7:0] ticks_since_start;

// Tick on every period-th pulse, periods 0 and 1 meaning every pulse
wire [24:0] frames_seen = {1'b0, frame_count} + 25'd1;
wire tick = frame_pulse & (frames_seen >= {1'b0, tick_period});

// Count ticks since the last pass start, saturating
wire [7:0] ticks_plus_one = (ticks_since_start == 8'hff) ? 8'hff : ticks_since_start + 8'd1;
wire [7:0] ticks_total = tick ? ticks_plus_one : ticks_since_start;

always @(posedge clk) begin
    if (rst) begin
        frame_count <= 24'd0;
        ticks_since_start <= 8'd0;
        pass_ticks <= 8'd0;
    end
    else begin
        if (frame_pulse)
            frame_count <= tick ? 24'd0 : frames_seen[23:0];
        if (pass_start) begin
            pass_ticks <= ticks_total;
            ticks_since_start <= 8'd0;
        end
        else
            ticks_since_start <= ticks_total;
    end
end

endmodule
