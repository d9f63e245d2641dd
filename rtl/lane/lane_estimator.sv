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

    output logic [5:0]   lookup_tag,
    input  logic [10:0]  lookup_base,
    input  logic [15:0]  lookup_amplitude,
    input  logic [1:0]   lookup_modulation,

    output logic         buffer_write,
    output logic [10:0]  buffer_address,
    output logic [143:0] buffer_data,

    input  logic [5:0]   sums_tag,
    output logic [45:0]  sums_square,
    output logic [31:0]  sums_correlation,
    output logic [16:0]  sums_energy,

    output logic         done_valid,
    output logic [5:0]   done_tag
);
    localparam int STAGES = 8;

    logic [STAGES-1:0] valid;
    logic [5:0]        tag   [STAGES];
    logic [STAGES-1:0] first;
    logic [STAGES-1:0] last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            first <= '0;
            last  <= '0;
            tag   <= '{default: '0};
        end else begin
            valid <= {valid[STAGES-2:0], result_valid};
            first <= {first[STAGES-2:0], result_first};
            last  <= {last[STAGES-2:0], result_last};
            tag[0] <= result_tag;
            for (int s = 1; s < STAGES; s++)
                tag[s] <= tag[s-1];
        end
    end

    // beat register, slot and buffer address
    // the results of at most two users interleave, so each active user holds one of two
    // slots from its first beat to its last
    logic [143:0] beat0;
    always_ff @(posedge clk)
        beat0 <= result_data;

    assign lookup_tag = tag[0];

    logic [1:0]  slot_busy;
    (* ram_style = "logic" *) logic [5:0]  slot_tag [2];
    (* ram_style = "logic" *) logic [10:0] slot_address [2];
    logic        slot;
    logic [10:0] address;
    always_comb begin
        if (first[0])
            slot = slot_busy[0];
        else
            slot = slot_busy[1] && slot_tag[1] == tag[0];
    end
    assign address = first[0] ? lookup_base : slot_address[slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= '0;
        end else if (valid[0]) begin
            if (first[0])
                slot_busy[slot] <= !last[0];
            else if (last[0])
                slot_busy[slot] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (valid[0]) begin
            slot_address[slot] <= address == 11'(BUFFER_BEATS - 1) ? '0 : address + 11'd1;
            if (first[0])
                slot_tag[slot] <= tag[0];
        end
    end

    logic [STAGES-1:1] slots;
    always_ff @(posedge clk)
        slots <= {slots[STAGES-2:1], slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write   <= 1'b0;
            buffer_address <= '0;
            buffer_data    <= '0;
        end else begin
            buffer_write   <= valid[0];
            buffer_address <= address;
            buffer_data    <= beat0;
        end
    end

    logic [1:0]   modulation1;
    logic [143:0] beat1;
    always_ff @(posedge clk) begin
        modulation1 <= lookup_modulation;
        beat1 <= beat0;
    end

    // magnitudes
    logic [17:0]        magnitude2a [8];
    logic signed [17:0] sample2a [8];
    logic [1:0]         modulation2a;
    logic [15:0]        unit2_2a, unit4_2a, unit6_2a;
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] y;
            y = beat1[18*k +: 18];
            magnitude2a[k] <= y < 0 ? 18'(-19'(y)) : 18'(y);
            sample2a[k]    <= y;
        end
        modulation2a <= modulation1;
        unit2_2a <= 16'(lookup_amplitude) << 1;
        unit4_2a <= 16'(lookup_amplitude) << 2;
        unit6_2a <= (16'(lookup_amplitude) << 2) + (16'(lookup_amplitude) << 1);
    end

    // every threshold in use is below 2^16 (2A of 16QAM is at most 28,378 and 6A of 64QAM
    // at most 41,544), so the compares are 16 bits wide
    function automatic logic above(input logic [17:0] magnitude, input logic [15:0] threshold);
        return magnitude[17:16] != '0 || magnitude[15:0] >= threshold;
    endfunction

    // slicer, a magnitude on a threshold goes to the outer level
    logic [17:0]        magnitude2 [8];
    logic signed [17:0] sample2 [8];
    logic [1:0]         level2 [8];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            magnitude2[k] <= magnitude2a[k];
            sample2[k]    <= sample2a[k];
            unique case (modulation2a)
                2'd0:    level2[k] <= 2'd0;
                2'd1:    level2[k] <= 2'(above(magnitude2a[k], unit2_2a));
                default: level2[k] <= 2'(above(magnitude2a[k], unit2_2a)) + 2'(above(magnitude2a[k], unit4_2a))
                                    + 2'(above(magnitude2a[k], unit6_2a));
            endcase
        end
    end

    // correlation and energy terms
    // the divider forms the error sum from the sum of squares as Y - A (2R - A D), so no
    // error term is needed per sample
    logic signed [17:0] sample3 [8];
    logic [19:0]        correlation3 [8];
    logic [5:0]         energy3 [8];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic [19:0] m, base, addend;
            logic        top;
            m   = 20'(magnitude2[k]);
            top = level2[k] == 2'd3;
            unique case (level2[k])
                2'd0:    begin base = '0;     energy3[k] <= 6'd1; end
                2'd1:    begin base = m << 1; energy3[k] <= 6'd9; end
                2'd2:    begin base = m << 2; energy3[k] <= 6'd25; end
                default: begin base = m << 3; energy3[k] <= 6'd49; end
            endcase
            addend = m ^ {20{top}};
            sample3[k]      <= sample2[k];
            correlation3[k] <= 20'(({base, 1'b1} + {addend, top}) >> 1);
        end
    end

    // squares and first adder level
    logic [34:0]        square4 [8];
    logic [20:0]        correlation4 [4];
    logic [6:0]         energy4 [4];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++)
            square4[k] <= 35'(sample3[k] * sample3[k]);
        for (int k = 0; k < 4; k++) begin
            correlation4[k] <= 21'(correlation3[2*k]) + 21'(correlation3[2*k+1]);
            energy4[k]      <= 7'(energy3[2*k]) + 7'(energy3[2*k+1]);
        end
    end

    // adder tree
    logic [35:0]        square5 [4];
    logic [21:0]        correlation5 [2];
    logic [7:0]         energy5 [2];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++)
            square5[k] <= 36'(square4[2*k]) + 36'(square4[2*k+1]);
        for (int k = 0; k < 2; k++) begin
            correlation5[k] <= 22'(correlation4[2*k]) + 22'(correlation4[2*k+1]);
            energy5[k]      <= 8'(energy4[2*k]) + 8'(energy4[2*k+1]);
        end
    end

    logic [37:0]        square6;
    logic [22:0]        correlation6;
    logic [8:0]         energy6;
    always_ff @(posedge clk) begin
        square6      <= 38'(square5[0]) + 38'(square5[1]) + 38'(square5[2]) + 38'(square5[3]);
        correlation6 <= 23'(correlation5[0]) + 23'(correlation5[1]);
        energy6      <= 9'(energy5[0]) + 9'(energy5[1]);
    end

    // accumulation per slot, and the finished sums per tag
    (* ram_style = "logic" *) logic [45:0] square_acc [2];
    (* ram_style = "logic" *) logic [31:0] correlation_acc [2];
    (* ram_style = "logic" *) logic [16:0] energy_acc [2];
    logic [45:0] square_next;
    logic [31:0] correlation_next;
    logic [16:0] energy_next;
    always_comb begin
        logic acc_slot;
        acc_slot = slots[STAGES-1];
        square_next      = (first[7] ? 46'd0 : square_acc[acc_slot]) + 46'(square6);
        correlation_next = (first[7] ? 32'd0 : correlation_acc[acc_slot]) + 32'(correlation6);
        energy_next      = (first[7] ? 17'd0 : energy_acc[acc_slot]) + 17'(energy6);
    end

    always_ff @(posedge clk) begin
        if (valid[7]) begin
            square_acc[slots[STAGES-1]]      <= square_next;
            correlation_acc[slots[STAGES-1]] <= correlation_next;
            energy_acc[slots[STAGES-1]]      <= energy_next;
        end
    end

    // distributed, because every block RAM of the lane is taken
    (* ram_style = "distributed" *) logic [94:0] sums [64];
    always_ff @(posedge clk)
        if (valid[7] && last[7])
            sums[tag[7]] <= {square_next, correlation_next, energy_next};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_tag   <= '0;
        end else begin
            done_valid <= valid[7] && last[7];
            done_tag   <= tag[7];
        end
    end

    assign {sums_square, sums_correlation, sums_energy} = sums[sums_tag];
endmodule
