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

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            valid <= '0;
        else
            valid <= {valid[STAGES-1:0], result_valid};

    // beat flags travel with valid and are read only beside it
    always_ff @(posedge clk) begin
        first  <= {first[STAGES-1:0], result_first};
        last   <= {last[STAGES-1:0], result_last};
        tag[0] <= result_tag;
        for (int s = 1; s <= STAGES; s++)
            tag[s] <= tag[s-1];
        slots  <= {slots[STAGES-1:1], slot};
    end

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

    logic [10:0] address_in;
    assign address_in = result_first ? lookup_base : slot_address[slot_in];

    always_ff @(posedge clk) begin
        slot    <= slot_in;
        address <= address_in;
        if (result_valid) begin
            slot_address[slot_in] <= advance(address_in);
            if (result_first && slot_in)
                slot_tag <= result_tag;
        end
    end

    // beat register and slicer thresholds
    // The compares take A below 2^14 for 16QAM and below 2^13 for 64QAM, which every table
    // entry meets, so 2A and 4A stay below 2^15 and 6A below 2^16.
    logic [143:0] beat;
    logic [13:0]  unit;
    logic [14:0]  triple;
    logic         inner_used, outer_used;
    always_ff @(posedge clk) begin
        beat       <= result_data;
        inner_used <= lookup_modulation != 2'd0;
        outer_used <= lookup_modulation[1];
        unit       <= lookup_amplitude[13:0];
        triple     <= 15'(lookup_amplitude) + (15'(lookup_amplitude) << 1);
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (result_valid && (lookup_modulation[1] ? lookup_amplitude >= 16'h2000
                             : lookup_modulation != 2'd0 && lookup_amplitude >= 16'h4000))
            $error("lane_estimator: slicer amplitude %0d out of range for modulation %0d",
                   lookup_amplitude, lookup_modulation);
`endif

    // The multipliers take their own copy of the beat, apart from the one that feeds the buffer
    // and the slicer. It can be placed beside them, and the long route from the engine then
    // ends in a register instead of running on through a multiplier in the same cycle. The
    // copy is loaded on valid beats only, which keeps synthesis from merging it with the beat.
    logic [143:0] square_beat;
    always_ff @(posedge clk)
        if (result_valid)
            square_beat <= result_data;

    assign buffer_write   = valid[0];
    assign buffer_address = address;
    assign buffer_data    = beat;

    // magnitudes, decisions and squares
    // A magnitude on a threshold goes to the outer level. 2A, 4A and 6A are multiples of 2,
    // 4 and 2, so the compares leave out that many low magnitude bits.
    logic [17:0] magnitude1 [8];
    logic [2:0]  steps1 [8];
    logic [34:0] square1 [8];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] y;
            logic [17:0]        magnitude;
            y = beat[18*k +: 18];
            magnitude = 18'((y ^ {18{y[17]}}) + 18'(y[17]));
            magnitude1[k] <= magnitude;
            steps1[k]     <= {outer_used && (magnitude[17:16] != '0 || magnitude[15:1] >= triple),
                              outer_used && (magnitude[17:15] != '0 || magnitude[14:2] >= unit[12:0]),
                              inner_used && (magnitude[17:15] != '0 || magnitude[14:1] >= unit)};
        end

        // the squares are registered straight behind the multipliers, so every sum of the
        // tree is a full carry chain between registers
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] y;
            y = square_beat[18*k +: 18];
            square1[k] <= 35'(y * y);
        end
    end

    // correlation and energy terms
    // the divider forms the error sum as Y - A (2R - A D), so no error term is needed per sample
    logic [19:0] correlation2 [8];
    logic [1:0]  level2 [8];
    logic [35:0] square2 [4];
    logic [1:0]  level1 [8];
    always_comb
        for (int k = 0; k < 8; k++)
            level1[k] = 2'(steps1[k][0]) + 2'(steps1[k][1]) + 2'(steps1[k][2]);

    always_ff @(posedge clk) begin
        level2 <= level1;
        for (int k = 0; k < 6; k++) begin
            logic [19:0] m, shifted;
            logic        minus;
            m = 20'(magnitude1[k]);

            // the factors 1, 3, 5 and 7 are formed as 2 - 1, 2 + 1, 4 + 1 and 8 - 1
            minus = steps1[k][2] || !steps1[k][0];
            if (steps1[k][2])
                shifted = m << 3;
            else if (steps1[k][1])
                shifted = m << 2;
            else
                shifted = m << 1;
            correlation2[k] <= shifted + (m ^ {20{minus}}) + 20'(minus);
        end

        // the last two terms use the lane's two spare multipliers instead of an adder each
        for (int k = 6; k < 8; k++)
            correlation2[k] <= 20'(magnitude1[k] * {level1[k], 1'b1});

        for (int k = 0; k < 4; k++)
            square2[k] <= 36'(square1[2*k]) + 36'(square1[2*k+1]);
    end

    // m^2 is 1 + 8 T with T = 0, 1, 3 or 6, so a beat of eight components adds 8 (1 + sum of T)
    // to D, and the three low bits of D are always zero
    function automatic logic [2:0] triangle(input logic [1:0] level);
        unique case (level)
            2'd0:    return 3'd0;
            2'd1:    return 3'd1;
            2'd2:    return 3'd3;
            default: return 3'd6;
        endcase
    endfunction

    // adder tree
    // a square is at most 2^34, so a beat adds at most 2^37 and a user of 1,200 samples
    // at most 300 beats, which fits the 46-bit sum
    logic [21:0] correlation3 [2];
    logic [4:0]  energy3 [2];
    logic [36:0] square3 [2];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            correlation3[k] <= 22'(correlation2[4*k]) + 22'(correlation2[4*k+1])
                             + 22'(correlation2[4*k+2]) + 22'(correlation2[4*k+3]);
            energy3[k]      <= 5'(triangle(level2[4*k])) + 5'(triangle(level2[4*k+1]))
                             + 5'(triangle(level2[4*k+2])) + 5'(triangle(level2[4*k+3]));
        end
        for (int k = 0; k < 2; k++)
            square3[k] <= 37'(square2[2*k]) + 37'(square2[2*k+1]);
    end

    logic [22:0] correlation4;
    logic [5:0]  energy4;
    logic [37:0] square4;
    always_ff @(posedge clk) begin
        correlation4 <= 23'(correlation3[0]) + 23'(correlation3[1]);
        energy4      <= 6'(energy3[0]) + 6'(energy3[1]) + 6'd1;
        square4      <= 38'(square3[0]) + 38'(square3[1]);
    end

    // accumulation per slot
    // the two slots are kept in flip-flops, because a distributed RAM costs more cells than
    // the slot select it replaces
    (* ram_style = "logic" *) logic [45:0] square_acc [2];
    (* ram_style = "logic" *) logic [31:0] correlation_acc [2];
    (* ram_style = "logic" *) logic [13:0] energy_acc [2];
    logic [45:0] square_next;
    logic [31:0] correlation_next;
    logic [16:0] energy_next;
    logic        acc_slot;
    assign acc_slot         = slots[STAGES];
    assign square_next      = (first[STAGES] ? 46'd0 : square_acc[acc_slot]) + 46'(square4);
    assign correlation_next = (first[STAGES] ? 32'd0 : correlation_acc[acc_slot]) + 32'(correlation4);
    assign energy_next      = {(first[STAGES] ? 14'd0 : energy_acc[acc_slot]) + 14'(energy4), 3'd0};

    always_ff @(posedge clk) begin
        if (valid[STAGES]) begin
            square_acc[acc_slot]      <= square_next;
            correlation_acc[acc_slot] <= correlation_next;
            energy_acc[acc_slot]      <= energy_next[16:3];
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
