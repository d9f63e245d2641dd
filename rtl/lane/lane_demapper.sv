module lane_demapper
    import lane_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   lane_index,

    input  logic         head_valid,
    input  entry_t       head_entry,
    input  logic         head_done,
    output logic         pop,
    output logic         release_valid,
    output logic [6:0]   release_size,

    output logic         divide_start,
    input  logic         divide_done,
    input  logic [9:0]   sinr_raw,
    input  logic [9:0]   sinr,
    input  logic [9:0]   bias,
    input  logic [16:0]  factor_mantissa,
    input  logic signed [7:0] factor_shift,
    input  logic [23:0]  gain,

    output logic [10:0]  buffer_address,
    input  logic [143:0] buffer_data,

    output logic         word_valid,
    output logic [49:0]  word_data,
    input  logic         word_ready
);
    localparam int DEPTH = 12;

    typedef enum logic [3:0] {
        IDLE, ENTRY, DIVIDE, SETUP, HEADER, REPORT, STREAM, DRAIN, FLUSH, CHECKSUM, RELEASE
    } state_t;

    state_t state;
    /* verilator lint_off UNUSEDSIGNAL */
    entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic   estimate_valid;

    // local word fifo
    logic [49:0] fifo_memory [32];
    logic [5:0]  fifo_write, fifo_read;
    logic [5:0]  fifo_count;
    assign fifo_count = fifo_write - fifo_read;

    logic        push_valid;
    logic        push_first, push_last, push_checksum;
    logic [47:0] push_word;
    // registered, so it may lag one write behind the count
    logic        room;
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            room <= 1'b0;
        else
            room <= fifo_count < 6'd13;

    // pushes pass two registers, the second holding the data part of the checksum update
    logic        write_valid, write_first, write_last, write_checksum;
    logic [47:0] write_word;
    logic        store_valid, store_first, store_last, store_checksum;
    logic [47:0] store_word;
    logic [31:0] store_term;
    logic [31:0] checksum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid    <= 1'b0;
            write_first    <= 1'b0;
            write_last     <= 1'b0;
            write_checksum <= 1'b0;
            write_word     <= '0;
            store_valid    <= 1'b0;
            store_first    <= 1'b0;
            store_last     <= 1'b0;
            store_checksum <= 1'b0;
            store_word     <= '0;
            store_term     <= '0;
            fifo_write     <= '0;
            checksum       <= '1;
        end else begin
            write_valid    <= push_valid;
            write_first    <= push_first;
            write_last     <= push_last;
            write_checksum <= push_checksum;
            write_word     <= push_word;
            store_valid    <= write_valid;
            store_first    <= write_first;
            store_last     <= write_last;
            store_checksum <= write_checksum;
            store_word     <= write_word;
            store_term     <= crc_data(write_word);
            // the checksum restarts after every checksum word, and symbol ends leave it alone
            if (store_valid) begin
                fifo_write <= fifo_write + 6'd1;
                if (store_checksum)
                    checksum <= '1;
                else if (!(store_first && store_last))
                    checksum <= crc_state(checksum) ^ store_term;
            end
        end
    end

    always_ff @(posedge clk)
        if (store_valid)
            fifo_memory[fifo_write[4:0]] <= {store_first, store_last,
                                             store_checksum ? {16'd0, ~checksum} : store_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_read <= '0;
        else if (word_valid && word_ready)
            fifo_read <= fifo_read + 6'd1;
    end
    assign word_valid = fifo_count != '0;
    assign word_data  = fifo_memory[fifo_read[4:0]];

    // packet words
    logic [9:0]  word_count;
    logic [10:0] size;
    logic [11:0] packet_bits;
    always_comb begin
        unique case (entry.modulation)
            2'd0:    packet_bits = (12'(entry.size12) << 3) + (12'(entry.size12) << 1);
            2'd1:    packet_bits = (12'(entry.size12) << 4) + (12'(entry.size12) << 2);
            default: packet_bits = (12'(entry.size12) << 5) - (12'(entry.size12) << 1);
        endcase
    end
    assign word_count = 10'((packet_bits + 12'd3) >> 2);
    assign size = (11'(entry.size12) << 3) + (11'(entry.size12) << 2);

    logic [47:0] header_word, report_word, end_word;
    assign header_word = {4'hA, lane_index, entry.stream, entry.index, entry.symbol, entry.modulation,
                          entry.size12, entry.status,
                          entry.status == 2'd0 ? word_count : 10'd0, 8'd0};
    assign report_word = estimate_valid ? {4'hB, 1'b1, 1'b0, sinr, 2'd0, bias, 10'd0, sinr_raw}
                                        : {4'hB, 44'd0};
    assign end_word    = {8'hE0, 3'd0, entry.symbol, 29'd0};

    // sample issue
    logic [10:0] issued;
    logic [10:0] beat;
    logic        issue;
    assign issue = state == STREAM && room;
    assign buffer_address = beat;

    // per-user constants
    logic [16:0]        mantissa;
    logic [5:0]         right;
    logic [18:0]        overflow_mask;
    logic [26:0]        gain2, gain4, gain6;
    logic [13:0]        small2, small6, small10, small12;
    logic               gain_big;
    logic [3:0]         clip;
    logic [1:0]         modulation;

    // packer state
    logic [47:0] packed_bits;
    logic [5:0]  fill;
    logic        packer_valid, emit_valid;
    logic [47:0] packer_word;
    logic [75:0] emit_bits;
    logic [4:0]  emit_offset;
    logic [DEPTH-1:0] flight;

    always_comb begin
        push_valid    = 1'b0;
        push_first    = 1'b0;
        push_last     = 1'b0;
        push_checksum = 1'b0;
        push_word     = packer_word;
        unique case (state)
            ENTRY: begin
                if (entry.symbol_end && room) begin
                    push_valid = 1'b1;
                    push_first = 1'b1;
                    push_last  = 1'b1;
                    push_word  = end_word;
                end
            end
            HEADER: begin
                push_valid = room;
                push_first = 1'b1;
                push_word  = header_word;
            end
            REPORT: begin
                push_valid = room;
                push_word  = report_word;
            end
            STREAM, DRAIN, FLUSH: push_valid = packer_valid;
            CHECKSUM: begin
                push_valid    = room;
                push_last     = 1'b1;
                push_checksum = 1'b1;
            end
            default: ;
        endcase
    end

    assign divide_start  = state == ENTRY && !entry.symbol_end && entry.status == 2'd0 && head_done;
    assign pop           = state == RELEASE;
    assign release_valid = state == RELEASE && !entry.symbol_end && entry.status == 2'd0;
    assign release_size  = entry.size12;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            entry          <= '0;
            estimate_valid <= 1'b0;
            issued         <= '0;
            beat           <= '0;
        end else begin
            unique case (state)
                IDLE: begin
                    if (head_valid) begin
                        entry <= head_entry;
                        state <= ENTRY;
                    end
                end
                ENTRY: begin
                    estimate_valid <= 1'b0;
                    if (entry.symbol_end) begin
                        if (room)
                            state <= RELEASE;
                    end else if (entry.status != 2'd0) begin
                        state <= HEADER;
                    end else if (head_done) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: if (divide_done) state <= SETUP;
                SETUP: begin
                    estimate_valid <= 1'b1;
                    state <= HEADER;
                end
                HEADER: if (room) state <= REPORT;
                REPORT: begin
                    if (room) begin
                        issued <= '0;
                        beat   <= entry.base;
                        state  <= estimate_valid ? STREAM : CHECKSUM;
                    end
                end
                STREAM: begin
                    if (issue) begin
                        issued <= issued + 11'd1;
                        if (issued[1:0] == 2'd3)
                            beat <= beat == 11'(BUFFER_BEATS - 1) ? '0 : beat + 11'd1;
                        if (issued == size - 11'd1)
                            state <= DRAIN;
                    end
                end
                DRAIN: if (flight == '0 && !emit_valid && !packer_valid) state <= FLUSH;
                FLUSH: if (fill == '0 && !emit_valid && !packer_valid) state <= CHECKSUM;
                CHECKSUM: if (room) state <= RELEASE;
                RELEASE: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end


    // the shift is applied as a right shift of the product times 256, and an overflow
    // shows in the product bits that the shift would move above bit 26
    always_ff @(posedge clk) begin
        if (state == SETUP) begin
            logic signed [8:0] amount;
            amount = 9'sd7 - 9'(factor_shift);
            mantissa   <= factor_mantissa;
            clip       <= entry.clip;
            modulation <= entry.modulation;
            if (factor_shift > 8'sd7) begin
                right         <= '0;
                overflow_mask <= '1;
            end else begin
                right <= amount > 9'sd42 ? 6'd42 : 6'(amount);
                for (int j = 0; j < 19; j++)
                    overflow_mask[j] <= 9'(j) >= amount + 9'sd2;
            end
            gain2    <= 27'(gain) << 1;
            gain4    <= 27'(gain) << 2;
            gain6    <= (27'(gain) << 2) + (27'(gain) << 1);
            small2   <= 14'(gain[9:0]) << 1;
            small6   <= (14'(gain[9:0]) << 2) + (14'(gain[9:0]) << 1);
            small10  <= (14'(gain[9:0]) << 3) + (14'(gain[9:0]) << 1);
            small12  <= (14'(gain[9:0]) << 3) + (14'(gain[9:0]) << 2);
            gain_big <= gain[23:10] != '0;
        end
    end

    // sample pipeline
    logic [1:0]  lane1, lane1b;
    logic signed [17:0] sample_i2, sample_q2;
    logic signed [35:0] product [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flight <= '0;
        else
            flight <= {flight[DEPTH-2:0], issue};
    end

    always_ff @(posedge clk) begin
        lane1  <= issued[1:0];
        lane1b <= lane1;
        sample_i2 <= buffer_data[36*lane1b + 18 +: 18];
        sample_q2 <= buffer_data[36*lane1b +: 18];
        product[0] <= sample_i2 * signed'({1'b0, mantissa});
        product[1] <= sample_q2 * signed'({1'b0, mantissa});
    end

    // scaling, coarse and fine shift
    logic signed [33:0] coarse5 [2];
    logic               overflow5 [2], negative5 [2];
    logic signed [26:0] shifted6 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic signed [42:0] widened;
            widened = {product[d][34:0], 8'd0};
            coarse5[d]   <= 34'(widened >>> {right[5:3], 3'd0});
            overflow5[d] <= |((product[d][34:16] ^ {19{product[d][35]}}) & overflow_mask);
            negative5[d] <= product[d][35];
        end
        for (int d = 0; d < 2; d++) begin
            if (overflow5[d])
                shifted6[d] <= negative5[d] ? {1'b1, 26'd0} : {1'b0, {26{1'b1}}};
            else
                shifted6[d] <= 27'(coarse5[d] >>> right[2:0]);
        end
    end

    // u rounds half up from the value at twice its scale, and a is its magnitude, so one
    // adder serves both
    logic [23:0] magnitude7 [2];
    logic        negative7 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic [26:0] folded, half;
            folded = shifted6[d] ^ {27{shifted6[d][26]}};
            half   = 27'((28'(folded) + 28'd1) >> 1);
            negative7[d]  <= shifted6[d][26];
            magnitude7[d] <= half[26:24] != '0 ? 24'hFFFFFF : half[23:0];
        end
    end

    // distances to the region limits, and the small operands
    logic signed [27:0] distance2_8 [2], distance4_8 [2], distance6_8 [2];
    logic [11:0] small_a8 [2];
    logic [13:0] triple_a8 [2];
    logic        big_a8 [2], negative8 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            distance2_8[d] <= signed'(28'(magnitude7[d])) - signed'({1'b0, gain2});
            distance4_8[d] <= signed'(28'(magnitude7[d])) - signed'({1'b0, gain4});
            distance6_8[d] <= signed'(28'(magnitude7[d])) - signed'({1'b0, gain6});
            small_a8[d]    <= magnitude7[d][11:0];
            triple_a8[d]   <= 14'(magnitude7[d][11:0]) + (14'(magnitude7[d][11:0]) << 1);
            big_a8[d]      <= magnitude7[d][23:12] != '0;
            negative8[d]   <= negative7[d];
        end
    end

    function automatic logic signed [11:0] limit12(input logic signed [27:0] value);
        if (value[27:11] != '0 && value[27:11] != '1)
            return value[27] ? -12'sd2048 : 12'sd2047;
        return value[11:0];
    endfunction

    // region, sign-bit term and outer second-bit term
    logic [1:0]         region9 [2];
    logic signed [11:0] distance2_9 [2], distance4_9 [2], distance6_9 [2];
    logic signed [15:0] sign_term9 [2], outer_term9 [2];
    logic               sign_big9 [2], outer_big9 [2], negative9 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic [1:0]  region;
            logic [15:0] scaled, offset;
            unique case (modulation)
                2'd0:    region = 2'd0;
                2'd1:    region = 2'(!distance2_8[d][27]);
                default: region = 2'(!distance2_8[d][27]) + 2'(!distance4_8[d][27]) + 2'(!distance6_8[d][27]);
            endcase
            unique case (region)
                2'd0: begin scaled = 16'(small_a8[d]);       offset = '0; end
                2'd1: begin scaled = 16'(small_a8[d]) << 1;  offset = 16'(small2); end
                2'd2: begin scaled = 16'(triple_a8[d]);      offset = 16'(small6); end
                default: begin scaled = 16'(small_a8[d]) << 2; offset = 16'(small12); end
            endcase
            region9[d]     <= region;
            sign_term9[d]  <= signed'(scaled - offset);
            sign_big9[d]   <= big_a8[d] || (region != 2'd0 && gain_big);
            outer_term9[d] <= signed'(16'(distance2_8[d][27] ? small6 : small10) - (16'(small_a8[d]) << 1));
            outer_big9[d]  <= gain_big || (!distance2_8[d][27] && big_a8[d]);
            negative9[d]   <= negative8[d];
            distance2_9[d] <= limit12(distance2_8[d]);
            distance4_9[d] <= limit12(distance4_8[d]);
            distance6_9[d] <= limit12(distance6_8[d]);
        end
    end

    // each llr is w or -w in units of 2^-6, or forced to a clip level when the small
    // operands were cut
    logic signed [15:0] term10 [2][3];
    logic               negate10 [2][3], high10 [2][3], low10 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            term10[d][0]   <= sign_term9[d];
            negate10[d][0] <= negative9[d];
            high10[d][0]   <= sign_big9[d] && !negative9[d];
            low10[d][0]    <= sign_big9[d] && negative9[d];

            high10[d][1] <= 1'b0;
            low10[d][1]  <= 1'b0;
            if (modulation != 2'd2 || region9[d] == 2'd1 || region9[d] == 2'd2) begin
                term10[d][1]   <= 16'(modulation == 2'd2 ? distance4_9[d] : distance2_9[d]);
                negate10[d][1] <= 1'b1;
            end else begin
                term10[d][1]   <= outer_term9[d];
                negate10[d][1] <= 1'b0;
                high10[d][1]   <= outer_big9[d] && region9[d] == 2'd0;
                low10[d][1]    <= outer_big9[d] && region9[d] == 2'd3;
            end

            term10[d][2]   <= 16'(region9[d][1] ? distance6_9[d] : distance2_9[d]);
            negate10[d][2] <= region9[d][1];
            high10[d][2]   <= 1'b0;
            low10[d][2]    <= 1'b0;
        end
    end

    // round, then clip to five bits
    logic signed [10:0] rounded11 [2][3];
    logic               high11 [2][3], low11 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 3; b++) begin
                logic signed [15:0] flipped;
                flipped = term10[d][b] ^ {16{negate10[d][b]}};
                rounded11[d][b] <= 11'((17'(flipped) + 17'd32 + 17'(negate10[d][b])) >> 6);
                high11[d][b]    <= high10[d][b];
                low11[d][b]     <= low10[d][b];
            end
        end
    end

    logic [4:0] llr12 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 3; b++) begin
                logic signed [10:0] value;
                logic               positive, in_range;
                value    = rounded11[d][b];
                positive = !value[10];
                in_range = positive ? value[9:4] == '0 && value[3:0] <= clip
                                    : value[9:4] == '1 && 5'(-value[4:0]) <= {1'b0, clip};
                if (high11[d][b])
                    llr12[d][b] <= {1'b0, clip};
                else if (low11[d][b])
                    llr12[d][b] <= 5'(-{1'b0, clip});
                else if (in_range)
                    llr12[d][b] <= value[4:0];
                else
                    llr12[d][b] <= positive ? {1'b0, clip} : 5'(-{1'b0, clip});
            end
        end
    end

    // packer, with the fill of the next sample kept ahead of time
    logic [29:0] sample_bits;
    always_comb begin
        unique case (modulation)
            2'd0:    sample_bits = {20'd0, llr12[0][0], llr12[1][0]};
            2'd1:    sample_bits = {10'd0, llr12[0][0], llr12[1][0], llr12[0][1], llr12[1][1]};
            default: sample_bits = {llr12[0][0], llr12[1][0], llr12[0][1], llr12[1][1], llr12[0][2], llr12[1][2]};
        endcase
    end

    logic [5:0] width;
    logic [6:0] fill_ahead;
    assign width = entry.modulation == 2'd0 ? 6'd10 : entry.modulation == 2'd1 ? 6'd20 : 6'd30;

    // the word is shifted out of a register of its own, to keep the shifter off the
    // packer's feedback path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packer_valid <= 1'b0;
            packer_word  <= '0;
        end else begin
            packer_valid <= emit_valid;
            packer_word  <= 48'(emit_bits >> {emit_offset, 1'b0});
        end
    end

    // the last word of a user is completed with zero samples, so the word is always taken
    // at an even offset below 30 and no second shifter is needed
    logic pad;
    assign pad = state == FLUSH && fill != '0 && room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packed_bits  <= '0;
            fill         <= '0;
            fill_ahead   <= '0;
            emit_valid   <= 1'b0;
        end else begin
            logic [77:0] next_bits;
            logic [5:0]  next_fill;
            emit_valid <= 1'b0;
            if (state == SETUP) begin
                fill       <= '0;
                fill_ahead <= 7'(width);
            end else if (flight[DEPTH-1] || pad) begin
                unique case (modulation)
                    2'd0:    next_bits = {20'd0, packed_bits, 10'd0};
                    2'd1:    next_bits = {10'd0, packed_bits, 20'd0};
                    default: next_bits = {packed_bits, 30'd0};
                endcase
                if (!pad)
                    next_bits = next_bits | 78'(sample_bits);
                packed_bits <= next_bits[47:0];
                if (fill_ahead >= 7'd48) begin
                    logic [5:0] offset;
                    offset = 6'(fill_ahead - 7'd48);
                    emit_valid  <= 1'b1;
                    emit_bits   <= next_bits[75:0];
                    emit_offset <= offset[5:1];
                    next_fill    = pad ? 6'd0 : 6'(offset);
                end else begin
                    next_fill    = 6'(fill_ahead);
                end
                fill       <= next_fill;
                fill_ahead <= 7'(next_fill) + 7'(width);
            end
        end
    end
endmodule
