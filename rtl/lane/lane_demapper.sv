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
    localparam int DEPTH = 11;
    localparam logic signed [24:0] U_LIMIT = 25'sd16777215;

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
    logic signed [7:0]  shift;
    logic [29:0]        gain2, gain4, gain6, gain8, gain16, gain24, gain40, gain48;
    logic [3:0]         clip;
    logic [1:0]         modulation;

    // packer state
    logic [67:0] packed_bits;
    logic [5:0]  fill;
    logic        packer_valid;
    logic [47:0] packer_word;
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
            STREAM, DRAIN: push_valid = packer_valid;
            FLUSH: begin
                push_valid = room && fill != '0;
                push_word  = 48'(packed_bits[47:0] << (6'd48 - fill));
            end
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
                DRAIN: if (flight == '0 && !packer_valid) state <= FLUSH;
                FLUSH: if (room) state <= CHECKSUM;
                CHECKSUM: if (room) state <= RELEASE;
                RELEASE: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == SETUP) begin
            mantissa   <= factor_mantissa;
            shift      <= factor_shift;
            clip       <= entry.clip;
            modulation <= entry.modulation;
            gain2      <= 30'(gain) << 1;
            gain4      <= 30'(gain) << 2;
            gain6      <= (30'(gain) << 2) + (30'(gain) << 1);
            gain8      <= 30'(gain) << 3;
            gain16     <= 30'(gain) << 4;
            gain24     <= (30'(gain) << 4) + (30'(gain) << 3);
            gain40     <= (30'(gain) << 5) + (30'(gain) << 3);
            gain48     <= (30'(gain) << 5) + (30'(gain) << 4);
        end
    end

    // sample pipeline
    logic [1:0]  lane1, lane1b;
    logic signed [17:0] sample_i2, sample_q2;
    logic signed [35:0] product_i3, product_q3;
    logic signed [24:0] scaled_i6, scaled_q6;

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
        product_i3 <= sample_i2 * signed'({1'b0, mantissa});
        product_q3 <= sample_q2 * signed'({1'b0, mantissa});
    end

    // scale by 2^shift with rounding, as a right shift of the product times 256
    logic [5:0] right;
    logic       overflow;
    always_ff @(posedge clk) begin
        overflow <= shift > 8'sd8;
        right    <= shift < -8'sd35 ? 6'd43 : 6'(8'sd8 - shift);
    end

    function automatic logic signed [43:0] round_add(input logic signed [35:0] value, input logic [5:0] amount);
        logic signed [43:0] half;
        half = amount == '0 ? 44'sd0 : 44'sd1 <<< (amount - 6'd1);
        return (44'(value) <<< 8) + half;
    endfunction

    function automatic logic signed [24:0] saturate_u(input logic signed [43:0] value, input logic high);
        if (high)
            return value == 0 ? 25'sd0 : value < 0 ? -U_LIMIT : U_LIMIT;
        if (value > 44'(U_LIMIT))
            return U_LIMIT;
        if (value < -44'(U_LIMIT))
            return -U_LIMIT;
        return 25'(value);
    endfunction

    logic signed [43:0] rounded_i4, rounded_q4, shifted_i5, shifted_q5;
    always_ff @(posedge clk) begin
        rounded_i4 <= round_add(product_i3, right);
        rounded_q4 <= round_add(product_q3, right);
        shifted_i5 <= rounded_i4 >>> right;
        shifted_q5 <= rounded_q4 >>> right;
        scaled_i6  <= saturate_u(shifted_i5, overflow);
        scaled_q6  <= saturate_u(shifted_q5, overflow);
    end

    // max-log llrs of one dimension, in units of 2^-8
    logic        negative7 [2];
    logic [29:0] magnitude7 [2];
    logic [30:0] twelve7 [2];
    logic        below2_7 [2], below4_7 [2], below6_7 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic signed [24:0] u;
            logic [29:0] a;
            u = d == 0 ? scaled_i6 : scaled_q6;
            a = 30'(u < 0 ? 25'(-u) : u);
            negative7[d]  <= u < 0;
            magnitude7[d] <= a;
            twelve7[d]    <= (31'(a) << 3) + (31'(a) << 2);
            below2_7[d]   <= a < gain2;
            below4_7[d]   <= a < gain4;
            below6_7[d]   <= a < gain6;
        end
    end

    // each llr is alpha a - beta G, with both picked by the region of a
    logic signed [30:0] llr8 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic [30:0] a4, a8, a12, a16;
            logic [30:0] sign_a, sign_g, middle_a, middle_g, low_a, low_g;
            a4  = 31'(magnitude7[d]) << 2;
            a8  = 31'(magnitude7[d]) << 3;
            a12 = twelve7[d];
            a16 = 31'(magnitude7[d]) << 4;
            sign_a   = a4;
            sign_g   = '0;
            middle_a = '0;
            middle_g = '0;
            low_a    = '0;
            low_g    = '0;
            unique case (modulation)
                2'd0: ;
                2'd1: begin
                    if (!below2_7[d]) begin
                        sign_a = a8;
                        sign_g = 31'(gain8);
                    end
                    middle_a = a4;
                    middle_g = 31'(gain8);
                end
                default: begin
                    if (!below6_7[d]) begin
                        sign_a = a16;
                        sign_g = 31'(gain48);
                    end else if (!below4_7[d]) begin
                        sign_a = a12;
                        sign_g = 31'(gain24);
                    end else if (!below2_7[d]) begin
                        sign_a = a8;
                        sign_g = 31'(gain8);
                    end
                    middle_a = below2_7[d] || !below6_7[d] ? a8 : a4;
                    middle_g = below2_7[d] ? 31'(gain24) : below6_7[d] ? 31'(gain16) : 31'(gain40);
                    low_a    = a4;
                    low_g    = below4_7[d] ? 31'(gain8) : 31'(gain24);
                end
            endcase
            llr8[d][0] <= negative7[d] ? signed'(sign_g - sign_a) : signed'(sign_a - sign_g);
            llr8[d][1] <= signed'(middle_g - middle_a);
            llr8[d][2] <= below4_7[d] ? signed'(low_a - low_g) : signed'(low_g - low_a);
        end
    end

    // round, then clip to five bits
    logic signed [22:0] rounded9 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++)
            for (int b = 0; b < 3; b++)
                rounded9[d][b] <= 23'((llr8[d][b] + 31'sd128) >>> 8);
    end

    logic [4:0] llr10 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 3; b++) begin
                logic signed [22:0] value;
                logic               positive, in_range;
                value    = rounded9[d][b];
                positive = !value[22];
                in_range = positive ? value[22:4] == '0 && value[3:0] <= clip
                                    : value[22:4] == '1 && 5'(-value[4:0]) <= {1'b0, clip};
                if (in_range)
                    llr10[d][b] <= value[4:0];
                else
                    llr10[d][b] <= positive ? {1'b0, clip} : 5'(-{1'b0, clip});
            end
        end
    end

    // packer, with the fill of the next sample kept ahead of time
    logic [29:0] sample_bits;
    always_comb begin
        unique case (modulation)
            2'd0:    sample_bits = {20'd0, llr10[0][0], llr10[1][0]};
            2'd1:    sample_bits = {10'd0, llr10[0][0], llr10[1][0], llr10[0][1], llr10[1][1]};
            default: sample_bits = {llr10[0][0], llr10[1][0], llr10[0][1], llr10[1][1], llr10[0][2], llr10[1][2]};
        endcase
    end

    logic [5:0] width;
    logic [6:0] fill_ahead;
    assign width = entry.modulation == 2'd0 ? 6'd10 : entry.modulation == 2'd1 ? 6'd20 : 6'd30;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packed_bits  <= '0;
            fill         <= '0;
            fill_ahead   <= '0;
            packer_valid <= 1'b0;
            packer_word  <= '0;
        end else begin
            logic [77:0] next_bits;
            logic [5:0]  next_fill;
            packer_valid <= 1'b0;
            if (state == SETUP || (state == FLUSH && room)) begin
                fill       <= '0;
                fill_ahead <= 7'(width);
            end else if (flight[DEPTH-1]) begin
                unique case (modulation)
                    2'd0:    next_bits = {packed_bits[67:0], 10'd0};
                    2'd1:    next_bits = {packed_bits[57:0], 20'd0};
                    default: next_bits = {packed_bits[47:0], 30'd0};
                endcase
                next_bits = next_bits | 78'(sample_bits);
                packed_bits <= next_bits[67:0];
                if (fill_ahead >= 7'd48) begin
                    packer_valid <= 1'b1;
                    packer_word  <= 48'(next_bits >> (fill_ahead - 7'd48));
                    next_fill    = 6'(fill_ahead - 7'd48);
                end else begin
                    next_fill    = 6'(fill_ahead);
                end
                fill       <= next_fill;
                fill_ahead <= 7'(next_fill) + 7'(width);
            end
        end
    end
endmodule
