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

    output logic        event_flagged_user
);
    typedef enum logic [1:0] { PASS, DISCARD, LOST_CHECKSUM, LOST_SEND } state_t;

    state_t      state;
    logic        in_packet;
    logic [27:0] cut_header;
    logic [6:0]  bit_count;
    logic [31:0] checksum;
    logic [1:0]  lost_word;

    logic [47:0] lost_header, lost_report;
    assign lost_header = {cut_header, 2'd2, 10'd0, 8'd0};
    assign lost_report = {4'hB, 44'd0};

    logic first, last;
    assign first = word_data[49];
    assign last  = word_data[48];

    always_comb begin
        packet_valid = 1'b0;
        packet_data  = word_data;
        word_ready   = 1'b0;
        unique case (state)
            PASS: begin
                packet_valid = word_valid && packet_open;
                word_ready   = packet_open && packet_ready;
            end
            DISCARD: word_ready = 1'b1;
            LOST_SEND: begin
                packet_valid = packet_open;
                unique case (lost_word)
                    2'd0:    packet_data = {2'b10, lost_header};
                    2'd1:    packet_data = {2'b00, lost_report};
                    default: packet_data = {2'b01, 16'd0, ~checksum};
                endcase
            end
            default: ;
        endcase
    end

    // a packet cut by a closing fifo is replaced by a lost packet once the fifo reopens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= PASS;
            in_packet          <= 1'b0;
            cut_header         <= '0;
            bit_count          <= '0;
            checksum           <= '1;
            lost_word          <= '0;
            event_flagged_user <= 1'b0;
        end else begin
            event_flagged_user <= 1'b0;
            unique case (state)
                PASS: begin
                    if (packet_valid && packet_ready) begin
                        if (first && !last) begin
                            in_packet  <= 1'b1;
                            cut_header <= word_data[47:20];
                            event_flagged_user <= word_data[19:18] != 2'd0;
                        end
                        if (last)
                            in_packet <= 1'b0;
                    end else if (!packet_open && in_packet) begin
                        in_packet <= 1'b0;
                        state     <= DISCARD;
                    end
                end
                DISCARD: begin
                    if (word_valid && last) begin
                        bit_count <= '0;
                        checksum  <= '1;
                        state     <= LOST_CHECKSUM;
                    end
                end
                LOST_CHECKSUM: begin
                    logic data_bit;
                    data_bit = bit_count < 7'd48 ? lost_header[6'(7'd47 - bit_count)]
                                                 : lost_report[6'(7'd95 - bit_count)];
                    checksum  <= {checksum[30:0], 1'b0} ^ (checksum[31] ^ data_bit ? 32'h04C1_1DB7 : 32'd0);
                    bit_count <= bit_count + 7'd1;
                    if (bit_count == 7'd95) begin
                        lost_word <= '0;
                        state     <= LOST_SEND;
                    end
                end
                LOST_SEND: begin
                    if (!packet_open) begin
                        lost_word <= '0;
                    end else if (packet_ready) begin
                        event_flagged_user <= lost_word == 2'd0;
                        lost_word <= lost_word + 2'd1;
                        if (lost_word == 2'd2)
                            state <= PASS;
                    end
                end
                default: state <= PASS;
            endcase
        end
    end
endmodule
