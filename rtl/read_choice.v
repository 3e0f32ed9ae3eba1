// Read slot and queue state of one tap for one outcome of its delay update

`include "ffe_params.vh"

module read_choice (
    input  wire [`FFE_NUM_TAPS+2:0] present,
    input  wire [`FFE_NUM_TAPS+2:0] candidate,
    input  wire [`FFE_NUM_TAPS+2:0] offered,
    input  wire                     from_top,
    input  wire                     wide,
    output wire                     request,
    output wire [`FFE_NUM_TAPS+2:0] chosen,
    output reg  [2:0]               slot,
    output wire [`FFE_NUM_TAPS+2:0] present_next,
    output wire                     secure
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer SLOTS = NUM_TAPS + 3;

    // Lowest free slot, or the highest while the tap is muted
    reg [SLOTS-1:0] lowest;
    reg [SLOTS-1:0] highest;
    integer index;

    always @(*) begin
        lowest = {SLOTS{1'b0}};
        highest = {SLOTS{1'b0}};
        for (index = SLOTS - 1; index >= 0; index = index - 1) begin
            if (candidate[index]) begin
                lowest = {SLOTS{1'b0}};
                lowest[index] = 1'b1;
            end
        end
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (candidate[index]) begin
                highest = {SLOTS{1'b0}};
                highest[index] = 1'b1;
            end
        end
    end

    assign chosen = from_top ? highest : lowest;
    assign request = |candidate;
    assign present_next = present | chosen;

    integer chosen_index;

    always @(*) begin
        slot = 3'd0;
        for (chosen_index = 0; chosen_index < SLOTS; chosen_index = chosen_index + 1) begin
            if (chosen[chosen_index]) begin
                slot = chosen_index[2:0];
            end
        end
    end

    // Secure queue
    // The queue is secure when every slot up to the first offered slot at or above
    // the top of the window (slot 1, or slot 2 for a wide window) is present. The
    // offered slots of later cycles then reach each lower slot in time.
    reg [SLOTS-1:0] secure_narrow_mask;
    reg [SLOTS-1:0] secure_wide_mask;
    integer         mask_index;

    always @(*) begin
        secure_narrow_mask = {SLOTS{1'b0}};
        secure_wide_mask = {SLOTS{1'b0}};
        for (mask_index = SLOTS - 1; mask_index >= 1; mask_index = mask_index - 1) begin
            if (offered[mask_index]) begin
                secure_narrow_mask = {SLOTS{1'b1}} >> (SLOTS - 1 - mask_index);
                if (mask_index >= 2) begin
                    secure_wide_mask = {SLOTS{1'b1}} >> (SLOTS - 1 - mask_index);
                end
            end
        end
    end

    // The queue is secure when no masked slot is missing, or when the only missing
    // one is the slot read now. That slot is then the lowest candidate, and also the
    // highest one unless there is a candidate above the mask. This form does not
    // wait for the choice itself.
    wire [SLOTS-1:0] secure_mask;
    wire [SLOTS-1:0] missing;
    wire [SLOTS-1:0] filled;
    wire             only_candidate;

    assign secure_mask = wide ? secure_wide_mask : secure_narrow_mask;
    assign missing = secure_mask & ~present;
    assign only_candidate = ~from_top | ~|(candidate & ~secure_mask);

    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : slots
            assign filled[k] = candidate[k] & only_candidate & (missing == ({{SLOTS-1{1'b0}}, 1'b1} << k));
        end
    endgenerate

    assign secure = (missing == {SLOTS{1'b0}}) | (|filled);

endmodule
