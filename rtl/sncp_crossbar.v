// Selector update crossbar

module sncp_crossbar #(
    parameter LANES = 6
) (
    input clk,
    input rst,
    input data_clk,

    // E3 results of the lanes
    input [LANES-1:0] lane_valid,
    input [LANES-1:0] lane_send,
    input [4*LANES-1:0] lane_port,
    input [32*LANES-1:0] lane_update,
    input [32*LANES-1:0] lane_state,
    input [LANES-1:0] lane_kept_leg,
    input [LANES-1:0] lane_resend,

    // Egress queues
    input [47:0] queue_count,
    output reg [15:0] slot0_valid,
    output reg [511:0] slot0_data,
    output reg [15:0] slot1_valid,
    output reg [511:0] slot1_data,
    output [15:0] write_coming,

    // States for the write-back
    output reg [LANES-1:0] result_valid,
    output reg [32*LANES-1:0] result_state,

    // Deferral counters
    input [15:0] clear_deferred,
    output [255:0] deferred
);

integer i;
integer j;
integer p;

// Find the room left in each queue, counting updates already accepted
reg [15:0] room_one;
reg [15:0] room_two;
reg [2:0] occupancy;

always @* begin
    for (p = 0; p < 16; p = p + 1) begin
        occupancy = queue_count[3*p +: 3] + {2'b00, slot0_valid[p]} + {2'b00, slot1_valid[p]};
        room_one[p] = occupancy <= 3'd3;
        room_two[p] = occupancy <= 3'd2;
    end
end

// Rank each request among the earlier lanes on its port
reg [LANES-1:0] request;
reg [LANES-1:0] ahead_any;
reg [LANES-1:0] ahead_two;
reg [LANES-1:0] accept;
reg [LANES*LANES-1:0] same_port;

always @* begin
    for (i = 0; i < LANES; i = i + 1)
        request[i] = lane_valid[i] & lane_send[i];
    same_port = {LANES*LANES{1'b0}};
    for (i = 0; i < LANES; i = i + 1)
        for (j = 0; j < i; j = j + 1)
            same_port[LANES*i + j] = request[j] & (lane_port[4*j +: 4] == lane_port[4*i +: 4]);
    for (i = 0; i < LANES; i = i + 1) begin
        ahead_any[i] = 1'b0;
        ahead_two[i] = 1'b0;
        for (j = 0; j < i; j = j + 1) begin
            ahead_any[i] = ahead_any[i] | same_port[LANES*i + j];
            for (p = 0; p < j; p = p + 1)
                ahead_two[i] = ahead_two[i] | (same_port[LANES*i + j] & same_port[LANES*i + p]);
        end
    end
    for (i = 0; i < LANES; i = i + 1)
        accept[i] = request[i] & (ahead_any[i] ? (~ahead_two[i] & room_two[lane_port[4*i +: 4]]) : room_one[lane_port[4*i +: 4]]);
end

// Pick the first two accepted updates of each port
reg [15:0] slot0_valid_next;
reg [15:0] slot1_valid_next;
reg [511:0] slot0_data_next;
reg [511:0] slot1_data_next;
reg [63:0] deferred_next;

always @* begin
    slot0_valid_next = 16'd0;
    slot1_valid_next = 16'd0;
    slot0_data_next = 512'd0;
    slot1_data_next = 512'd0;
    deferred_next = 64'd0;
    for (i = 0; i < LANES; i = i + 1) begin
        for (p = 0; p < 16; p = p + 1) begin
            if ({28'd0, lane_port[4*i +: 4]} == p) begin
                if (accept[i] && !ahead_any[i]) begin
                    slot0_valid_next[p] = 1'b1;
                    slot0_data_next[32*p +: 32] = slot0_data_next[32*p +: 32] | lane_update[32*i +: 32];
                end
                if (accept[i] && ahead_any[i]) begin
                    slot1_valid_next[p] = 1'b1;
                    slot1_data_next[32*p +: 32] = slot1_data_next[32*p +: 32] | lane_update[32*i +: 32];
                end
                if (request[i] && !accept[i])
                    deferred_next[4*p +: 4] = deferred_next[4*p +: 4] + 4'd1;
            end
        end
    end
end

assign write_coming = slot0_valid_next;

always @(posedge clk) begin
    if (rst) begin
        slot0_valid <= 16'd0;
        slot1_valid <= 16'd0;
    end
    else begin
        slot0_valid <= slot0_valid_next;
        slot1_valid <= slot1_valid_next;
    end
end

always @(posedge data_clk) begin
    slot0_data <= slot0_data_next;
    slot1_data <= slot1_data_next;
end

// Apply the accept to the state written back
reg [32*LANES-1:0] result_state_next;

always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
        result_state_next[32*i +: 32] = lane_state[32*i +: 32];
        if (!accept[i]) begin
            result_state_next[32*i + 6] = lane_kept_leg[i];
            result_state_next[32*i + 7] = request[i] & lane_resend[i];
        end
    end
end

always @(posedge clk) begin
    if (rst)
        result_valid <= {LANES{1'b0}};
    else
        result_valid <= lane_valid;
end

always @(posedge data_clk) begin
    result_state <= result_state_next;
end

// Count deferred updates one cycle later, saturating
reg [63:0] deferred_step;
reg [15:0] deferred_count [0:15];
reg [16:0] deferred_sum [0:15];

always @* begin
    for (p = 0; p < 16; p = p + 1)
        deferred_sum[p] = {1'b0, deferred_count[p]} + {13'd0, deferred_step[4*p +: 4]};
end

always @(posedge clk) begin
    if (rst)
        deferred_step <= 64'd0;
    else
        deferred_step <= deferred_next;
end

always @(posedge clk) begin
    for (p = 0; p < 16; p = p + 1) begin
        if (rst)
            deferred_count[p] <= 16'd0;
        else if (clear_deferred[p])
            deferred_count[p] <= {12'd0, deferred_step[4*p +: 4]};
        else if (deferred_sum[p][16])
            deferred_count[p] <= 16'hffff;
        else
            deferred_count[p] <= deferred_sum[p][15:0];
    end
end

genvar port_index;

generate
    for (port_index = 0; port_index < 16; port_index = port_index + 1) begin : g_deferred
        assign deferred[16*port_index +: 16] = deferred_count[port_index];
    end
endgenerate

endmodule
