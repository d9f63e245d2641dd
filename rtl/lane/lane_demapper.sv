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
    // issue to llr register
    localparam int DEPTH = 8;
    // A sample is read only while the fifo held at most 6 words in the cycle before. Its
    // words are written within 10 cycles and no 12 cycles write more than 8, so the fifo
    // never holds more than 14.
    localparam int ROOM_LIMIT = 7;

    // crc-32/bzip2 steps, most significant bit first
    function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [29:0] bits,
                                             input int count);
        logic [31:0] value;
        value = crc;
        for (int position = count - 1; position >= 0; position--)
            value = {value[30:0], 1'b0} ^ (value[31] ^ bits[position] ? 32'h04C1_1DB7 : 32'd0);
        return value;
    endfunction

    // undoes six zero bits, for the zero samples that complete a user's last word
    function automatic logic [31:0] crc_unshift(input logic [31:0] crc);
        logic [31:0] value;
        value = crc;
        for (int step = 0; step < 6; step++)
            value = {value[0], 31'((value ^ (value[0] ? 32'h04C1_1DB7 : 32'd0)) >> 1)};
        return value;
    endfunction

    function automatic logic [3:0][31:0] crc_starts();
        logic [3:0][31:0] starts;
        for (int lane = 0; lane < 4; lane++)
            starts[lane] = crc_bits('1, 30'({4'hA, 2'(lane)}), 6);
        return starts;
    endfunction

    localparam logic [3:0][31:0] CRC_START = crc_starts();

    typedef enum logic [3:0] {
        IDLE, ENTRY, DIVIDE, SETUP, REPORT, STREAM, DRAIN, PAD, CHECKSUM, RELEASE
    } state_t;

    state_t state;
    entry_t entry;
    logic   estimate_valid;
    logic   header_loaded;

    // word fifo
    logic [49:0] fifo_memory [16];
    logic [4:0]  fifo_write, fifo_read, fifo_count;
    logic        fifo_push;
    logic [49:0] fifo_word;
    logic        room;
    assign fifo_count = fifo_write - fifo_read;

    always_ff @(posedge clk)
        if (fifo_push)
            fifo_memory[fifo_write[3:0]] <= fifo_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
        end else begin
            if (fifo_push)
                fifo_write <= fifo_write + 5'd1;
            if (word_valid && word_ready)
                fifo_read <= fifo_read + 5'd1;
        end
    end

    always_ff @(posedge clk)
        room <= fifo_count < 5'(ROOM_LIMIT);

    assign word_valid = fifo_count != '0;
    assign word_data  = fifo_memory[fifo_read[3:0]];

    // Per-user decode in one block RAM: the LLR word count by modulation and size on one
    // port, read as the entry is taken, and the multiplier shift by factor exponent on the
    // other, read as the divider finishes.
    function automatic logic [17:0] decode_word(input int address);
        int         twelves, modulation, exponent, shift;
        logic [1:0] window;
        if (address < 512) begin
            twelves    = address % 128;
            modulation = address / 128;
            return 18'(modulation == 1 ? 5 * twelves : modulation == 0 ? (5 * twelves + 1) / 2
                                                                       : (15 * twelves + 1) / 2);
        end
        exponent = -1 - (address % 256 >= 128 ? address % 256 - 256 : address % 256);
        if (exponent <= 0) begin
            window = 2'd0;
            shift  = exponent < -16 ? 16 : -exponent;
        end else if (exponent <= 17) begin
            window = 2'd1;
            shift  = 17 - exponent;
        end else begin
            window = 2'd2;
            shift  = exponent >= 34 ? 0 : 34 - exponent;
        end
        // a shift of 16 is kept as zero to fit the port width
        return {window, shift == 16 ? 16'd0 : 16'(1) << shift};
    endfunction

    logic [17:0] decode_table [1024];
    initial begin
        for (int address = 0; address < 1024; address++)
            decode_table[address] = decode_word(address);
    end

    logic [9:0]  count_word;
    logic [17:0] shift_word;
    always_ff @(posedge clk) begin
        if (state == IDLE)
            count_word <= decode_table[{1'b0, head_entry.modulation, head_entry.size12}][9:0];
        if (state == DIVIDE)
            shift_word <= decode_table[{2'b10, factor_shift}];
    end

    logic [9:0] word_count;
    assign word_count = entry.status != 2'd0 ? 10'd0 : count_word[9:0];

    // The header and report are sent as three 30-bit chunks behind six bits that the
    // packer and the crc take as preset, so every later chunk is one sample of 64QAM.
    logic [29:0] header_chunk, joint_chunk, report_chunk;
    assign header_chunk = {entry.stream, entry.index, entry.symbol, entry.modulation, entry.size12,
                           entry.status, word_count[9:4]};
    assign joint_chunk  = {word_count[3:0], 8'd0, 4'hB, estimate_valid, 1'b0,
                           estimate_valid ? sinr : 10'd0, 2'd0};
    assign report_chunk = estimate_valid ? {bias, 10'd0, sinr_raw} : 30'd0;

    // sample issue
    logic [3:0]  issued;
    logic [6:0]  twelves;
    logic [10:0] beat;
    logic        issue;
    logic [DEPTH-1:0] flight;
    assign issue = state == STREAM && room;
    assign buffer_address = beat;

    logic pad_user;
    logic last_sample;
    assign last_sample = twelves == 7'd1 && issued == 4'd11;

    // chunk loads from the state machine
    logic        load_chunk, load_checksum, load_end, preset;
    logic [29:0] load_data;
    always_comb begin
        load_chunk    = 1'b0;
        load_checksum = 1'b0;
        load_end      = 1'b0;
        load_data     = '0;
        unique case (state)
            ENTRY: begin
                if (entry.symbol_end)
                    load_end = room;
                else
                    load_chunk = room && !header_loaded;
                load_data = header_chunk;
            end
            SETUP: begin
                load_chunk = room;
                load_data  = joint_chunk;
            end
            REPORT: begin
                load_chunk = room;
                load_data  = report_chunk;
            end
            DRAIN: begin
                load_chunk    = flight == '0 && room && pad_user;
                load_checksum = flight == '0 && room && !pad_user;
            end
            PAD: load_checksum = room;
            CHECKSUM: load_checksum = room;
            default: ;
        endcase
    end
    assign preset = state == ENTRY && load_chunk;

    assign divide_start  = state == ENTRY && !entry.symbol_end && entry.status == 2'd0 && head_done
                           && (header_loaded || room);
    assign pop           = state == RELEASE;
    assign release_valid = state == RELEASE && !entry.symbol_end && entry.status == 2'd0;
    assign release_size  = entry.size12;

    // both flags are cleared in the idle state, which every user passes through first
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            estimate_valid <= 1'b0;
            header_loaded  <= 1'b0;
        end
        if (state == ENTRY && load_chunk)
            header_loaded <= 1'b1;
        if (state == DIVIDE && divide_done)
            estimate_valid <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            unique case (state)
                IDLE: begin
                    if (head_valid)
                        state <= ENTRY;
                end
                ENTRY: begin
                    if (entry.symbol_end) begin
                        if (room)
                            state <= RELEASE;
                    end else if (header_loaded || room) begin
                        if (entry.status != 2'd0)
                            state <= SETUP;
                        else if (head_done)
                            state <= DIVIDE;
                    end
                end
                DIVIDE: if (divide_done) state <= SETUP;
                SETUP: if (room) state <= REPORT;
                REPORT: if (room) state <= estimate_valid ? STREAM : CHECKSUM;
                STREAM: if (issue && last_sample) state <= DRAIN;
                DRAIN: begin
                    if (load_chunk)
                        state <= PAD;
                    else if (load_checksum)
                        state <= RELEASE;
                end
                PAD, CHECKSUM: if (room) state <= RELEASE;
                RELEASE: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    // entry and sample counters, loaded before use
    always_ff @(posedge clk) begin
        if (state == IDLE && head_valid)
            entry <= head_entry;
        if (state == REPORT && room) begin
            issued  <= '0;
            twelves <= entry.size12;
            beat    <= entry.base;
        end else if (issue) begin
            issued <= issued == 4'd11 ? 4'd0 : issued + 4'd1;
            if (issued == 4'd11)
                twelves <= twelves - 7'd1;
            if (issued[1:0] == 2'd3)
                beat <= beat == 11'(BUFFER_BEATS - 1) ? '0 : beat + 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flight <= '0;
        else
            flight <= {flight[DEPTH-2:0], issue};
    end

    // per-user constants
    logic [16:0]        factor_low;
    logic [15:0]        factor_high;
    logic [1:0]         window;
    logic signed [24:0] gain_less;
    logic signed [26:0] gain3_less;
    logic               factor_load;

    logic signed [17:0] sample [2];
    logic signed [35:0] product_low [2], product_high [2];

    // c 2^f is applied as y (c 2^s) 2^-17w, with s from 0 to 16 and w from 0 to 2, so the
    // multipliers do the fine shift. c 2^s is formed on the I multiplier during the report.
    always_ff @(posedge clk) begin
        if (state == DIVIDE)
            gain_less <= signed'(25'(gain)) - 25'sd1;
        if (state == SETUP) begin
            window     <= shift_word[17:16];
            factor_low <= {shift_word[15:0] == '0, shift_word[15:0]};
            gain3_less <= signed'(27'({gain, 1'b0})) + 27'(gain_less);
            pad_user   <= estimate_valid && entry.modulation != 2'd1 && entry.size12[0];
        end else if (factor_load) begin
            factor_low  <= product_low[0][16:0];
            factor_high <= product_low[0][32:17];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            factor_load <= 1'b0;
        else
            factor_load <= state == REPORT && room && estimate_valid;
    end

    // sample pipeline
    logic [1:0] lane1, lane2;
    always_ff @(posedge clk) begin
        lane1 <= issued[1:0];
        lane2 <= lane1;
        if (state == SETUP) begin
            sample[0] <= 18'(factor_mantissa);
        end else if (flight[1]) begin
            sample[0] <= buffer_data[36*lane2 + 18 +: 18];
            sample[1] <= buffer_data[36*lane2 +: 18];
        end
        for (int d = 0; d < 2; d++) begin
            product_low[d]  <= sample[d] * signed'({1'b0, factor_low});
            product_high[d] <= sample[d] * signed'({2'b0, factor_high});
        end
    end

    // The window of y c 2^s is folded to T = t XOR sign, so a = (T + 1) >> 1 and every
    // distance a - kG is (T - (2kG - 1)) >> 1, one adder each. Above the limit T is set
    // to 2^25 - 2, which gives a = 2^24 - 1.
    logic [24:0] folded5 [2];
    logic        negative5 [2];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic signed [33:0] upper;
            logic signed [50:0] whole;
            logic [26:0]        scaled;
            logic               overflow;
            upper = 34'(product_high[d]) + 34'(signed'(product_low[d][34:17]));
            whole = {upper, product_low[d][16:0]};
            unique case (window)
                2'd0: begin
                    scaled   = whole[26:0];
                    overflow = whole[50:26] != '0 && whole[50:26] != '1;
                end
                2'd1: begin
                    scaled   = whole[43:17];
                    overflow = whole[50:43] != '0 && whole[50:43] != '1;
                end
                default: begin
                    scaled   = 27'(signed'(whole[50:34]));
                    overflow = 1'b0;
                end
            endcase
            scaled = scaled ^ {27{whole[50]}};
            negative5[d] <= whole[50];
            if (overflow || scaled[25] || scaled[24:0] == '1)
                folded5[d] <= 25'h1FF_FFFE;
            else
                folded5[d] <= scaled[24:0];
        end
    end

    // distances to 2G, 4G and 6G, kept to 11 bits with a flag for the rest
    logic [10:0]        small6 [2];
    logic               big6 [2], negative6 [2];
    logic [2:0]         above6 [2], exact6 [2];
    logic signed [10:0] distance6 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic signed [28:0] twice [3];
            twice[0] = signed'(29'(folded5[d])) - 29'(signed'({gain_less, 2'b11}));
            twice[1] = signed'(29'(folded5[d])) - 29'(signed'({gain_less, 3'b111}));
            twice[2] = signed'(29'(folded5[d])) - 29'(signed'({gain3_less, 2'b11}));
            for (int m = 0; m < 3; m++) begin
                above6[d][m]    <= !twice[m][28];
                exact6[d][m]    <= (twice[m][28:12] ^ twice[m][27:11]) == '0;
                distance6[d][m] <= twice[m][11:1];
            end
            small6[d]    <= folded5[d][10:0];
            big6[d]      <= folded5[d][24:11] != '0 || folded5[d][10:0] == '1;
            negative6[d] <= negative5[d];
        end
    end

    // LLR terms in units of 2^-6, each as a value to negate or not, and a flag that forces
    // the clip level when a cut operand was involved. In region r the sign bit is
    // (r + 1)(a - rG), which is a, a + d2, 3 d2 or 2 d2 + 2 d4.
    logic signed [12:0] term7 [2][3];
    logic               negate7 [2][3], high7 [2][3], low7 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            logic        qam16, outer2, outer4, outer6, cut;
            logic [10:0] first, second;
            qam16  = entry.modulation == 2'd1;
            outer2 = above6[d][0] && entry.modulation != 2'd0;
            outer4 = above6[d][1] && entry.modulation[1];
            outer6 = above6[d][2] && entry.modulation[1];

            // sign bit
            first  = outer4 ? {distance6[d][0][9:0], 1'b0} : {1'b0, small6[d][10:1]};
            second = outer6 ? {distance6[d][1][9:0], 1'b0} : outer2 ? {1'b0, distance6[d][0][9:0]} : 11'd0;
            term7[d][0]   <= 13'(first) + 13'(second) + 13'(!outer4 && small6[d][0]);
            negate7[d][0] <= negative6[d];
            high7[d][0]   <= big6[d] && !negative6[d];
            low7[d][0]    <= big6[d] && negative6[d];

            // second bit, negated
            begin
                logic signed [10:0] near, far;
                near = qam16 ? distance6[d][0] : distance6[d][1];
                far  = qam16 || (above6[d][0] && !above6[d][2]) ? 11'sd0
                     : !above6[d][0] ? distance6[d][0] : distance6[d][2];
                term7[d][1] <= 13'(near) + 13'(far);
            end
            if (qam16)
                cut = !exact6[d][0];
            else
                cut = !exact6[d][1] || (!above6[d][0] && !exact6[d][0]) || (above6[d][2] && !exact6[d][2]);
            negate7[d][1] <= 1'b1;
            high7[d][1]   <= cut && !(qam16 ? above6[d][0] : above6[d][1]);
            low7[d][1]    <= cut && (qam16 ? above6[d][0] : above6[d][1]);

            // third bit
            term7[d][2]   <= 13'(above6[d][1] ? distance6[d][2] : distance6[d][0]);
            negate7[d][2] <= above6[d][1];
            cut = above6[d][1] ? !exact6[d][2] : !exact6[d][0];
            high7[d][2]   <= cut && (above6[d][1] ? !above6[d][2] : above6[d][0]);
            low7[d][2]    <= cut && (above6[d][1] ? above6[d][2] : !above6[d][0]);
        end
    end

    // round, then clip to five bits, using -floor((v + 32) / 64) = ~floor((v - 33) / 64)
    // for a negated value
    // The clip level is at least 1, because the front end takes 0 as 1. A level of 0
    // would give a floor of 0 here and let negative LLRs through.
    logic [3:0] clip_floor;
    logic [4:0] clip_low;
    assign clip_floor = 4'(5'd16 - 5'(entry.clip));
    assign clip_low   = 5'(-{1'b0, entry.clip});

    logic [4:0] llr8 [2][3];
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 3; b++) begin
                logic [7:0] value;
                logic       narrow, over, under;
                value = 8'((14'(term7[d][b]) + (negate7[d][b] ? -14'sd33 : 14'sd32)) >>> 6)
                        ^ {8{negate7[d][b]}};
                narrow = value[7:4] == '0 || value[7:4] == '1;
                over   = narrow ? !value[4] && value[3:0] > entry.clip : !value[7];
                under  = narrow ? value[4] && value[3:0] < clip_floor : value[7];
                if (high7[d][b] || (!low7[d][b] && over))
                    llr8[d][b] <= {1'b0, entry.clip};
                else if (low7[d][b] || under)
                    llr8[d][b] <= clip_low;
                else
                    llr8[d][b] <= value[4:0];
            end
        end
    end

    // samples to 30-bit chunks, three QPSK samples or one and a half 16QAM samples each
    logic [9:0]  sample10;
    logic [19:0] sample20;
    logic [29:0] sample30;
    assign sample10 = {llr8[0][0], llr8[1][0]};
    assign sample20 = {sample10, llr8[0][1], llr8[1][1]};
    assign sample30 = {sample20, llr8[0][2], llr8[1][2]};

    // A chunk is assembled in place: QPSK shifts in one sample at a time, 16QAM keeps the
    // low half of its middle sample aside for the third chunk.
    logic [9:0]  rest;
    logic [1:0]  phase;
    logic        group_valid, shift_in;
    logic [29:0] group;
    logic        chunk_valid, chunk_checksum, chunk_end;
    logic [29:0] chunk;
    always_comb begin
        shift_in = entry.modulation == 2'd0 || phase == 2'd1;
        unique case (entry.modulation)
            2'd0:    group_valid = phase == 2'd2;
            2'd1:    group_valid = phase != 2'd0;
            default: group_valid = 1'b1;
        endcase
        if (entry.modulation[1])
            group = sample30;
        else if (shift_in)
            group = {chunk[19:0], sample10};
        else
            group = {rest, sample20};
    end

    always_ff @(posedge clk) begin
        if (state == SETUP)
            phase <= '0;
        else if (flight[DEPTH-1])
            phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        if (flight[DEPTH-1])
            rest <= sample20[9:0];
        if (load_chunk)
            chunk <= load_data;
        else if (flight[DEPTH-1])
            chunk <= group;
    end

    // chunk stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_valid    <= 1'b0;
            chunk_checksum <= 1'b0;
            chunk_end      <= 1'b0;
        end else begin
            chunk_valid    <= load_chunk || (flight[DEPTH-1] && group_valid);
            chunk_checksum <= load_checksum;
            chunk_end      <= load_end;
        end
    end

    // The packer takes a half word from the pending bits and each chunk, two when they fill
    // 48 bits, and pairs the halves into words.
    logic [17:0] pending;
    logic [1:0]  pending_sixes;
    logic        half_valid;
    logic [23:0] half;
    logic        first_pending;
    logic [47:0] joined;
    logic [23:0] upper_half;
    logic        emit;
    logic [47:0] emitted;
    assign joined = {pending, chunk};
    always_comb begin
        unique case (pending_sixes)
            2'd0:    upper_half = joined[29:6];
            2'd1:    upper_half = joined[35:12];
            2'd2:    upper_half = joined[41:18];
            default: upper_half = joined[47:24];
        endcase
    end
    assign emit    = chunk_valid && (half_valid || pending_sixes == 2'd3);
    assign emitted = half_valid ? {half, upper_half} : {upper_half, joined[23:0]};

    always_ff @(posedge clk) begin
        if (preset) begin
            pending[5:0]  <= {4'hA, lane_index};
            pending_sixes <= 2'd1;
            half_valid    <= 1'b0;
        end else if (chunk_valid) begin
            pending       <= joined[17:0];
            pending_sixes <= pending_sixes + 2'd1;
            if (pending_sixes != 2'd3) begin
                half       <= upper_half;
                half_valid <= !half_valid;
            end else if (half_valid) begin
                half <= joined[23:0];
            end
        end
    end

    // crc over the chunks, restarted with the preset bits
    logic [31:0] crc, crc_final;
    always_ff @(posedge clk) begin
        if (preset)
            crc <= CRC_START[lane_index];
        else if (chunk_valid)
            crc <= crc_bits(crc, chunk, 30);
    end
    assign crc_final = pad_user ? crc_unshift(crc) : crc;

    always_ff @(posedge clk)
        if (preset)
            first_pending <= 1'b1;
        else if (emit)
            first_pending <= 1'b0;

    assign fifo_push = emit || chunk_checksum || chunk_end;
    always_comb begin
        if (chunk_end)
            fifo_word = {2'b11, 8'hE0, 3'd0, entry.symbol, 29'd0};
        else if (chunk_checksum)
            fifo_word = {2'b01, 16'd0, ~crc_final};
        else
            fifo_word = {first_pending, 1'b0, emitted};
    end
endmodule
