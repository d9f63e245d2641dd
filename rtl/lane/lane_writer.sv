module lane_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        word_valid,
    input  logic [49:0] word_data,
    output logic        word_ready,

    output logic        packet_valid,
    output logic [49:0] packet_data,
    input  logic        packet_ready,
    input  logic        packet_open,
    input  logic        packet_held,

    output logic        event_flagged_user
);
    // one hot, so the output select is a single state bit
    typedef enum logic [3:0] {
        PASS = 4'b0001, DISCARD = 4'b0010, LOST_WAIT = 4'b0100, LOST_SEND = 4'b1000
    } state_t;

    state_t      state;
    logic        in_packet;
    logic        owed;
    logic        summing;
    logic [8:0]  closed_time;
    logic [27:0] cut_header;
    logic [6:0]  bit_count;
    logic [31:0] checksum;
    // one hot, header, report and checksum of the lost packet
    logic [2:0]  sending;

    // The count runs from 123 down to 28 over the lost header and report, so the cut
    // header bits sit at counts 123 to 96 and are picked by the low five bits. The bit for
    // the next count is registered to keep the header select out of the checksum taps.
    logic [6:0] next_count;
    logic       next_bit, data_bit;
    assign next_count = bit_count - 7'd1;
    always_comb begin
        if (next_count[6:5] == 2'd3)
            next_bit = cut_header[next_count[4:0]];
        else
            next_bit = next_count == 7'd95 || next_count == 7'd75 || next_count == 7'd73
                       || next_count == 7'd72;
    end

    logic first, last, start;
    assign first = word_data[49];
    assign last  = word_data[48];
    assign start = first && !last;

    assign packet_valid = state[0] ? word_valid && packet_open : state[3] && packet_open;
    assign word_ready   = state[0] ? packet_open && packet_ready : state[1];
    assign packet_data  = state[0] ? word_data
                        : {sending[0], sending[2], sending[1] ? 4'hB : 4'h0, 44'd0}
                          | (sending[0] ? {2'b00, cut_header, 2'd2, 18'd0} : 50'd0)
                          | (sending[2] ? {18'd0, ~checksum} : 50'd0);

    // After a core reset the fifo stays closed until its read side has sent the words
    // written before the reset, and the writer waits for that. Only a tx reset holds the
    // fifo closed from its read side (packet_held). From the 257th held cycle until the
    // fifo reopens every word is taken and dropped, so the lane never holds users through
    // the reset and sends them late.
    logic flushing, outside_next;
    assign flushing     = closed_time[8] && !packet_open;
    assign outside_next = word_valid ? last || (!in_packet && !start) : !in_packet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            closed_time <= '0;
        else if (packet_open)
            closed_time <= '0;
        else if (packet_held && !closed_time[8])
            closed_time <= closed_time + 9'd1;
    end

    // A packet cut by a closing fifo owes a lost packet, and so does one still being
    // dropped when the fifo reopens if none is owed yet. The lost packet goes out before
    // the next packet, and no packet passes while one is owed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= PASS;
            in_packet          <= 1'b0;
            owed               <= 1'b0;
            summing            <= 1'b0;
            event_flagged_user <= 1'b0;
        end else begin
            event_flagged_user <= 1'b0;
            if (summing && bit_count == 7'd28)
                summing <= 1'b0;

            unique case (state)
                PASS: begin
                    if (packet_valid && packet_ready) begin
                        if (start) begin
                            in_packet          <= 1'b1;
                            event_flagged_user <= word_data[19:18] != 2'd0;
                        end
                        if (last)
                            in_packet <= 1'b0;
                    end else if (!packet_open && in_packet) begin
                        owed    <= 1'b1;
                        summing <= 1'b1;
                        state   <= DISCARD;
                    end else if (flushing) begin
                        state <= DISCARD;
                    end
                end
                DISCARD: begin
                    if (word_valid && start)
                        in_packet <= 1'b1;
                    if (word_valid && last)
                        in_packet <= 1'b0;
                    if (packet_open && in_packet && !owed) begin
                        owed    <= 1'b1;
                        summing <= 1'b1;
                    end
                    if (!flushing && outside_next) begin
                        if (owed || (packet_open && in_packet))
                            state <= LOST_WAIT;
                        else
                            state <= PASS;
                    end
                end
                LOST_WAIT: begin
                    if (flushing)
                        state <= DISCARD;
                    else if (!summing)
                        state <= LOST_SEND;
                end
                LOST_SEND: begin
                    if (packet_open && packet_ready) begin
                        event_flagged_user <= sending[0];
                        if (sending[2]) begin
                            owed  <= 1'b0;
                            state <= PASS;
                        end
                    end else if (flushing) begin
                        state <= DISCARD;
                    end
                end
                default: state <= PASS;
            endcase
        end
    end

    // the lost packet's registers are always loaded before they are read, so they have no reset
    always_ff @(posedge clk) begin
        if (state[0] && packet_valid && packet_ready && start)
            cut_header <= word_data[47:20];
        if (state[1] && word_valid && start && !owed)
            cut_header <= word_data[47:20];
        if (!owed) begin
            bit_count <= 7'd123;
            data_bit  <= cut_header[27];
            checksum  <= '1;
        end else if (summing) begin
            checksum  <= {checksum[30:0], 1'b0} ^ (checksum[31] ^ data_bit ? 32'h04C1_1DB7 : 32'd0);
            bit_count <= next_count;
            data_bit  <= next_bit;
        end
        if (summing || (state[3] && !packet_open))
            sending <= 3'b001;
        else if (state[3] && packet_ready)
            sending <= {sending[1:0], 1'b0};
    end
endmodule
