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
    output logic [45:0]  sums_error,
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

    // beat register and buffer address per tag
    logic [143:0] beat0;
    always_ff @(posedge clk)
        beat0 <= result_data;

    assign lookup_tag = tag[0];

    logic [10:0] next_address [64];
    logic [10:0] address;
    assign address = first[0] ? lookup_base : next_address[tag[0]];

    always_ff @(posedge clk) begin
        if (valid[0])
            next_address[tag[0]] <= address == 11'(BUFFER_BEATS - 1) ? '0 : address + 11'd1;
    end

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

    // thresholds and decision multiples
    logic [18:0]  unit1, unit2, unit4, unit6, unit3, unit5, unit7;
    logic [1:0]   modulation1;
    logic [143:0] beat1;
    always_ff @(posedge clk) begin
        unit1 <= 19'(lookup_amplitude);
        unit2 <= 19'(lookup_amplitude) << 1;
        unit4 <= 19'(lookup_amplitude) << 2;
        unit6 <= (19'(lookup_amplitude) << 2) + (19'(lookup_amplitude) << 1);
        unit3 <= (19'(lookup_amplitude) << 1) + 19'(lookup_amplitude);
        unit5 <= (19'(lookup_amplitude) << 2) + 19'(lookup_amplitude);
        unit7 <= (19'(lookup_amplitude) << 3) - 19'(lookup_amplitude);
        modulation1 <= lookup_modulation;
        beat1 <= beat0;
    end

    // magnitudes
    logic [17:0]  magnitude2a [8];
    logic [1:0]   modulation2a;
    logic [18:0]  unit1_2a, unit2_2a, unit3_2a, unit4_2a, unit5_2a, unit6_2a, unit7_2a;
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] y;
            y = beat1[18*k +: 18];
            magnitude2a[k] <= y < 0 ? 18'(-19'(y)) : 18'(y);
        end
        modulation2a <= modulation1;
        unit1_2a <= unit1;
        unit2_2a <= unit2;
        unit3_2a <= unit3;
        unit4_2a <= unit4;
        unit5_2a <= unit5;
        unit6_2a <= unit6;
        unit7_2a <= unit7;
    end

    // slicer, a magnitude on a threshold goes to the outer level
    logic [17:0]  magnitude2 [8];
    logic [1:0]   level2 [8];
    logic [18:0]  unit1_2, unit3_2, unit5_2, unit7_2;
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            magnitude2[k] <= magnitude2a[k];
            unique case (modulation2a)
                2'd0:    level2[k] <= 2'd0;
                2'd1:    level2[k] <= 2'(19'(magnitude2a[k]) >= unit2_2a);
                default: level2[k] <= 2'(19'(magnitude2a[k]) >= unit2_2a) + 2'(19'(magnitude2a[k]) >= unit4_2a)
                                    + 2'(19'(magnitude2a[k]) >= unit6_2a);
            endcase
        end
        unit1_2 <= unit1_2a;
        unit3_2 <= unit3_2a;
        unit5_2 <= unit5_2a;
        unit7_2 <= unit7_2a;
    end

    // error, correlation and energy terms of the magnitudes
    logic signed [17:0] error3 [8];
    logic [19:0]        correlation3 [8];
    logic [5:0]         energy3 [8];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic [19:0] m;
            m = 20'(magnitude2[k]);
            unique case (level2[k])
                2'd0: begin
                    error3[k]       <= 18'(20'(magnitude2[k]) - 20'(unit1_2));
                    correlation3[k] <= m;
                    energy3[k]      <= 6'd1;
                end
                2'd1: begin
                    error3[k]       <= 18'(20'(magnitude2[k]) - 20'(unit3_2));
                    correlation3[k] <= (m << 1) + m;
                    energy3[k]      <= 6'd9;
                end
                2'd2: begin
                    error3[k]       <= 18'(20'(magnitude2[k]) - 20'(unit5_2));
                    correlation3[k] <= (m << 2) + m;
                    energy3[k]      <= 6'd25;
                end
                default: begin
                    error3[k]       <= 18'(20'(magnitude2[k]) - 20'(unit7_2));
                    correlation3[k] <= (m << 3) - m;
                    energy3[k]      <= 6'd49;
                end
            endcase
        end
    end

    // squares and first adder level
    logic [34:0]        square4 [8];
    logic [20:0]        correlation4 [4];
    logic [6:0]         energy4 [4];
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++)
            square4[k] <= 35'(error3[k] * error3[k]);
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

    // accumulation per tag, read and written in one cycle
    logic [45:0]        error_sum [64];
    logic [31:0]        correlation_sum [64];
    logic [16:0]        energy_sum [64];

    always_ff @(posedge clk) begin
        if (valid[7]) begin
            error_sum[tag[7]]       <= (first[7] ? 46'd0 : error_sum[tag[7]]) + 46'(square6);
            correlation_sum[tag[7]] <= (first[7] ? 32'd0 : correlation_sum[tag[7]]) + 32'(correlation6);
            energy_sum[tag[7]]      <= (first[7] ? 17'd0 : energy_sum[tag[7]]) + 17'(energy6);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_tag   <= '0;
        end else begin
            done_valid <= valid[7] && last[7];
            done_tag   <= tag[7];
        end
    end

    assign sums_error       = error_sum[sums_tag];
    assign sums_correlation = correlation_sum[sums_tag];
    assign sums_energy      = energy_sum[sums_tag];
endmodule
