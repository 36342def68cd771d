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
    input [16*LANES-1:0] lane_port,
    input [32*LANES-1:0] lane_update,
    input [32*LANES-1:0] lane_state,
    input [LANES-1:0] lane_kept_leg,
    input [LANES-1:0] lane_resend,

    // Egress queues
    input [15:0] queue_pop,
    output reg [15:0] slot0_valid,
    output reg [511:0] slot0_data,
    output reg [15:0] slot1_valid,
    output reg [511:0] slot1_data,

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

// Room left in each queue, counting the updates in the crossbar register
reg [15:0] room_one;
reg [15:0] room_two;
reg [2:0] occupancy [0:15];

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
            same_port[LANES*i + j] = request[j] & ((lane_port[16*j +: 16] & lane_port[16*i +: 16]) != 16'd0);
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
        accept[i] = request[i] & (ahead_any[i] ? (~ahead_two[i] & ((lane_port[16*i +: 16] & room_two) != 16'd0)) : ((lane_port[16*i +: 16] & room_one) != 16'd0));
end

// Pick the first two accepted updates of each port
reg [15:0] slot0_valid_next;
reg [15:0] slot1_valid_next;
reg [511:0] slot0_data_next;
reg [511:0] slot1_data_next;
reg [16*LANES-1:0] deferred_next;

always @* begin
    slot0_valid_next = 16'd0;
    slot1_valid_next = 16'd0;
    slot0_data_next = 512'd0;
    slot1_data_next = 512'd0;
    deferred_next = {16*LANES{1'b0}};
    for (i = 0; i < LANES; i = i + 1) begin
        for (p = 0; p < 16; p = p + 1) begin
            if (lane_port[16*i + p]) begin
                if (accept[i] && !ahead_any[i]) begin
                    slot0_valid_next[p] = 1'b1;
                    slot0_data_next[32*p +: 32] = slot0_data_next[32*p +: 32] | lane_update[32*i +: 32];
                end
                if (accept[i] && ahead_any[i]) begin
                    slot1_valid_next[p] = 1'b1;
                    slot1_data_next[32*p +: 32] = slot1_data_next[32*p +: 32] | lane_update[32*i +: 32];
                end
                deferred_next[LANES*p + i] = request[i] & ~accept[i];
            end
        end
    end
end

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

// Track queue occupancy; a pop frees room from the next edge on
// Work out the next occupancy and room both with and without a pop, so that
// the port's ready only selects between them: the ready input passed nine
// gates to room_one and missed 800 ps at the slow corner.
reg [2:0] added;
reg [2:0] stay_occupancy [0:15];
reg [2:0] pop_occupancy [0:15];
reg [15:0] stay_room_one;
reg [15:0] stay_room_two;
reg [15:0] pop_room_one;
reg [15:0] pop_room_two;

always @* begin
    for (p = 0; p < 16; p = p + 1) begin
        added = slot1_valid_next[p] ? 3'd2 : {2'b00, slot0_valid_next[p]};
        stay_occupancy[p] = occupancy[p] + added;
        pop_occupancy[p] = occupancy[p] - 3'd1 + added;
        stay_room_one[p] = stay_occupancy[p] <= 3'd3;
        stay_room_two[p] = stay_occupancy[p] <= 3'd2;
        pop_room_one[p] = pop_occupancy[p] <= 3'd3;
        pop_room_two[p] = pop_occupancy[p] <= 3'd2;
    end
end

always @(posedge clk) begin
    for (p = 0; p < 16; p = p + 1) begin
        if (rst) begin
            occupancy[p] <= 3'd0;
            room_one[p] <= 1'b1;
            room_two[p] <= 1'b1;
        end
        else begin
            occupancy[p] <= queue_pop[p] ? pop_occupancy[p] : stay_occupancy[p];
            room_one[p] <= queue_pop[p] ? pop_room_one[p] : stay_room_one[p];
            room_two[p] <= queue_pop[p] ? pop_room_two[p] : stay_room_two[p];
        end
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

// Count deferred updates two cycles later, saturating
reg [16*LANES-1:0] deferred_step;
reg [3:0] deferred_total [0:15];
reg [3:0] deferred_now [0:15];
reg [15:0] deferred_count [0:15];
reg [16:0] deferred_sum [0:15];

always @* begin
    for (p = 0; p < 16; p = p + 1) begin
        deferred_total[p] = 4'd0;
        for (i = 0; i < LANES; i = i + 1)
            deferred_total[p] = deferred_total[p] + {3'd0, deferred_step[LANES*p + i]};
        deferred_sum[p] = {1'b0, deferred_count[p]} + {13'd0, deferred_now[p]};
    end
end

always @(posedge clk) begin
    if (rst)
        deferred_step <= {16*LANES{1'b0}};
    else
        deferred_step <= deferred_next;
end

always @(posedge clk) begin
    for (p = 0; p < 16; p = p + 1) begin
        if (rst)
            deferred_now[p] <= 4'd0;
        else
            deferred_now[p] <= deferred_total[p];
    end
end

always @(posedge clk) begin
    for (p = 0; p < 16; p = p + 1) begin
        if (rst)
            deferred_count[p] <= 16'd0;
        else if (clear_deferred[p])
            deferred_count[p] <= {12'd0, deferred_now[p]};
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
