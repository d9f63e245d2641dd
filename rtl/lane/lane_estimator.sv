module lane_estimator
    import lane_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         result_valid,
    input  logic [5:0]   result_tag,
    input  logic         result_first,
    input  logic         result_last,
    input  logic [143:0] result_data,

    input  logic [10:0]  lookup_base,
    input  logic [1:0]   lookup_modulation,
    input  logic [15:0]  lookup_amplitude,

    output logic         buffer_write,
    output logic [10:0]  buffer_address,
    output logic [143:0] buffer_data,

    input  logic [5:0]   sums_tag,
    input  logic         sums_upper,
    output logic [45:0]  sums_square,
    output logic [31:0]  sums_correlation,
    output logic [16:0]  sums_energy,

    output logic         done_valid,
    output logic [5:0]   done_tag
);
    localparam int STAGES = 4;

    logic [STAGES:0] valid, first, last;
    logic [5:0]      tag [STAGES+1];
    logic [STAGES:1] slots;
    logic            slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            first <= '0;
            last  <= '0;
            tag   <= '{default: '0};
        end else begin
            valid <= {valid[STAGES-1:0], result_valid};
            first <= {first[STAGES-1:0], result_first};
            last  <= {last[STAGES-1:0], result_last};
            tag[0] <= result_tag;
            for (int s = 1; s <= STAGES; s++)
                tag[s] <= tag[s-1];
        end
    end

    always_ff @(posedge clk)
        slots <= {slots[STAGES-1:1], slot};

    // slot and buffer address
    // The slot is decided as the beat arrives, so the write address leaves a register. The
    // results of at most two users interleave, and each active user holds one of two slots
    // from its first beat to its last.
    function automatic logic [10:0] advance(input logic [10:0] beat_address);
        return beat_address == 11'(BUFFER_BEATS - 1) ? '0 : beat_address + 11'd1;
    endfunction

    logic [1:0]  slot_busy;
    logic [5:0]  slot_tag;
    (* ram_style = "logic" *) logic [10:0] slot_address [2];
    logic        slot_in;
    logic [10:0] address;
    assign slot_in = result_first ? slot_busy[0] : slot_busy[1] && slot_tag == result_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= '0;
        end else if (result_valid) begin
            if (result_first)
                slot_busy[slot_in] <= !result_last;
            else if (result_last)
                slot_busy[slot_in] <= 1'b0;
        end
    end

    // the candidate addresses are advanced before the slot is known, to keep the slot
    // decision out of the carry chain
    logic [10:0] base_next, slot_next0, slot_next1;
    assign base_next  = advance(lookup_base);
    assign slot_next0 = advance(slot_address[0]);
    assign slot_next1 = advance(slot_address[1]);

    always_ff @(posedge clk) begin
        slot    <= slot_in;
        address <= result_first ? lookup_base : slot_address[slot_in];
        if (result_valid) begin
            slot_address[slot_in] <= result_first ? base_next : slot_in ? slot_next1 : slot_next0;
            if (result_first && slot_in)
                slot_tag <= result_tag;
        end
    end

    // beat register and slicer thresholds
    // a threshold that the modulation does not use is set above every magnitude, so the
    // compare alone gives the decision
    logic [143:0] beat;
    logic [17:0]  threshold2, threshold4, threshold6;
    logic         outer_unused;
    always_ff @(posedge clk) begin
        beat         <= result_data;
        outer_unused <= !lookup_modulation[1];
        threshold2   <= lookup_modulation == 2'd0 ? '1 : 18'(lookup_amplitude) << 1;
        threshold6   <= lookup_modulation[1] ? (18'(lookup_amplitude) << 2) + (18'(lookup_amplitude) << 1) : '1;
    end
    assign threshold4 = {threshold2[16:0], 1'b0} | {18{outer_unused}};

    assign buffer_write   = valid[0];
    assign buffer_address = address;
    assign buffer_data    = beat;

    // magnitudes, decisions and squares
    // a magnitude on a threshold goes to the outer level
    logic [17:0] magnitude1 [8];
    logic [2:0]  steps1 [8];
    logic [18:0] square_low1 [4];
    logic [17:0] square_high1 [4];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] y;
            logic [17:0]        magnitude;
            y = beat[18*k +: 18];
            magnitude = y < 0 ? 18'(-19'(y)) : 18'(y);
            magnitude1[k] <= magnitude;
            steps1[k]     <= {magnitude >= threshold6, magnitude >= threshold4, magnitude >= threshold2};
        end

        // the square sums are kept in two parts split at bit 18 up to the last stage, because
        // a full carry chain behind the multipliers does not fit the cycle
        for (int k = 0; k < 4; k++) begin
            logic signed [17:0] y0, y1;
            logic [34:0]        p0, p1;
            y0 = beat[36*k +: 18];
            y1 = beat[36*k + 18 +: 18];
            p0 = 35'(y0 * y0);
            p1 = 35'(y1 * y1);
            square_low1[k]  <= 19'(p0[17:0]) + 19'(p1[17:0]);
            square_high1[k] <= 18'(p0[34:18]) + 18'(p1[34:18]);
        end
    end

    // correlation and energy terms
    // the divider forms the error sum as Y - A (2R - A D), so no error term is needed per sample
    logic [19:0] correlation2 [8];
    logic [1:0]  level2 [8];
    logic [19:0] square_low2 [2];
    logic [18:0] square_high2 [2];
    logic [1:0]  level1 [8];
    always_comb
        for (int k = 0; k < 8; k++)
            level1[k] = 2'(steps1[k][0]) + 2'(steps1[k][1]) + 2'(steps1[k][2]);

    always_ff @(posedge clk) begin
        level2 <= level1;
        for (int k = 0; k < 6; k++) begin
            logic [19:0] m, shifted;
            logic        top;
            m   = 20'(magnitude1[k]);
            top = steps1[k][2];
            if (steps1[k][2])
                shifted = m << 3;
            else if (steps1[k][1])
                shifted = m << 2;
            else if (steps1[k][0])
                shifted = m << 1;
            else
                shifted = '0;
            correlation2[k] <= 20'(({shifted, 1'b1} + {m ^ {20{top}}, top}) >> 1);
        end

        // the last two terms use the lane's two spare multipliers instead of an adder each
        for (int k = 6; k < 8; k++)
            correlation2[k] <= 20'(magnitude1[k] * {level1[k], 1'b1});

        for (int k = 0; k < 2; k++) begin
            square_low2[k]  <= 20'(square_low1[2*k]) + 20'(square_low1[2*k+1]);
            square_high2[k] <= 19'(square_high1[2*k]) + 19'(square_high1[2*k+1]);
        end
    end

    function automatic logic [5:0] square_level(input logic [1:0] level);
        unique case (level)
            2'd0:    return 6'd1;
            2'd1:    return 6'd9;
            2'd2:    return 6'd25;
            default: return 6'd49;
        endcase
    endfunction

    // adder tree
    // a square is at most 2^34, so a beat adds at most 2^37 and a user of 1,200 samples
    // at most 300 beats, which fits the 46-bit sum
    logic [21:0] correlation3 [2];
    logic [7:0]  energy3 [2];
    logic [20:0] square_low3;
    logic [19:0] square_high3;
    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            correlation3[k] <= 22'(correlation2[4*k]) + 22'(correlation2[4*k+1])
                             + 22'(correlation2[4*k+2]) + 22'(correlation2[4*k+3]);
            energy3[k]      <= 8'(square_level(level2[4*k])) + 8'(square_level(level2[4*k+1]))
                             + 8'(square_level(level2[4*k+2])) + 8'(square_level(level2[4*k+3]));
        end
        square_low3  <= 21'(square_low2[0]) + 21'(square_low2[1]);
        square_high3 <= 20'(square_high2[0]) + 20'(square_high2[1]);
    end

    logic [22:0] correlation4;
    logic [8:0]  energy4;
    logic [37:0] square4;
    always_ff @(posedge clk) begin
        correlation4 <= 23'(correlation3[0]) + 23'(correlation3[1]);
        energy4      <= 9'(energy3[0]) + 9'(energy3[1]);
        square4      <= {20'(square_high3) + 20'(square_low3[20:18]), square_low3[17:0]};
    end

    // accumulation per slot
    logic [45:0] square_acc [2];
    logic [31:0] correlation_acc [2];
    logic [16:0] energy_acc [2];
    logic [45:0] square_next;
    logic [31:0] correlation_next;
    logic [16:0] energy_next;
    logic        acc_slot;
    assign acc_slot         = slots[STAGES];
    assign square_next      = (first[STAGES] ? 46'd0 : square_acc[acc_slot]) + 46'(square4);
    assign correlation_next = (first[STAGES] ? 32'd0 : correlation_acc[acc_slot]) + 32'(correlation4);
    assign energy_next      = (first[STAGES] ? 17'd0 : energy_acc[acc_slot]) + 17'(energy4);

    always_ff @(posedge clk) begin
        if (valid[STAGES]) begin
            square_acc[acc_slot]      <= square_next;
            correlation_acc[acc_slot] <= correlation_next;
            energy_acc[acc_slot]      <= energy_next;
        end
    end

    // finished sums, two words per tag in two block RAMs
    // Low word 0 holds R and the low bits of D, high word 0 the rest of D and the low part
    // of Y, and low word 1 the upper part of Y. Word 0 of both is written with the last beat,
    // and the upper part waits for the first cycle without a last beat. Two users hold slots
    // and a user has at least three beats, so three last beats span at least five cycles and
    // at most two upper parts ever wait.
    logic        finish;
    assign finish = valid[STAGES] && last[STAGES];

    logic [1:0]  waiting;
    logic [22:0] upper_part [2];
    logic [5:0]  upper_tag [2];
    logic        upper_write;
    assign upper_write = waiting[0] && !finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
        end else begin
            unique case ({finish, upper_write})
                2'b10:   waiting <= {waiting[0], 1'b1};
                2'b01:   waiting <= {1'b0, waiting[1]};
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (upper_write) begin
            upper_part[0] <= upper_part[1];
            upper_tag[0]  <= upper_tag[1];
        end
        if (finish) begin
            if (waiting[0]) begin
                upper_part[1] <= square_next[45:23];
                upper_tag[1]  <= tag[STAGES];
            end else begin
                upper_part[0] <= square_next[45:23];
                upper_tag[0]  <= tag[STAGES];
            end
        end
    end

    // a read never meets the write of its own tag, because the divider starts only after
    // the tag's done flag, which is set with the last write
    (* ram_style = "block", no_rw_check *) logic [35:0] sums_low [128];
    (* ram_style = "block", no_rw_check *) logic [35:0] sums_high [128];
    logic [35:0] low_read, high_read;
    always_ff @(posedge clk) begin
        if (finish)
            sums_low[{1'b0, tag[STAGES]}] <= {correlation_next, energy_next[3:0]};
        else if (upper_write)
            sums_low[{1'b1, upper_tag[0]}] <= {13'd0, upper_part[0]};
        if (finish)
            sums_high[{1'b0, tag[STAGES]}] <= {energy_next[16:4], square_next[22:0]};
        low_read  <= sums_low[{sums_upper, sums_tag}];
        high_read <= sums_high[{1'b0, sums_tag}];
    end

    assign sums_correlation = low_read[35:4];
    assign sums_energy      = {high_read[35:23], low_read[3:0]};
    assign sums_square      = {low_read[22:0], high_read[22:0]};

    assign done_valid = upper_write;
    assign done_tag   = upper_tag[0];
endmodule
