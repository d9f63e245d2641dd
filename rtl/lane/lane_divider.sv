// the port types are kept in the divider's own file, next to the module that fills them
/* verilator lint_off DECLFILENAME */
package lane_divider_pkg;

    typedef struct packed {
        logic        start;
        logic [9:0]  amplitude_address;
        logic [1:0]  modulation;
        logic [6:0]  size12;
        logic [45:0] square_sum;
        logic [31:0] correlation_sum;
        logic [16:0] energy_sum;
        logic [17:0] correction_word;
    } divide_request_t;

    typedef struct packed {
        logic              done;
        logic              sums_upper;
        logic [9:0]        correction_address;
        logic [9:0]        sinr_raw;
        logic [9:0]        sinr;
        logic [9:0]        bias;
        logic [16:0]       factor_mantissa;
        logic signed [7:0] factor_shift;
        logic [23:0]       gain;
    } divide_reply_t;

endpackage
/* verilator lint_on DECLFILENAME */

module lane_divider
    import lane_tables::*;
    import lane_divider_pkg::*;
#(
    parameter int PORTS = 1
)(
    input  logic                              clk,
    input  logic                              rst_n,
    input  divide_request_t [PORTS-1:0]       request,
    output divide_reply_t   [PORTS-1:0]       reply
);
    localparam logic signed [17:0] K40 = 18'sd12330;
    localparam logic signed [17:0] K80 = 18'sd24660;
    localparam logic signed [17:0] KQ  = 18'sd21770;

    if (PORTS < 1 || PORTS > 2) begin : port_count
        $error("lane_divider serves one or two ports");
    end

    logic        busy;
    logic [4:0]  step;
    logic        done;

    // port arbitration
    logic [PORTS-1:0] asking, waiting;
    logic             port, next_port, start;
    always_comb
        for (int k = 0; k < PORTS; k++)
            asking[k] = request[k].start || waiting[k];

    // a port that asks while the other port holds the divider waits for at most one
    // division, because the port just served loses the next tie
    assign next_port = PORTS > 1 && asking[PORTS-1] && (!asking[0] || !port);
    assign start     = !busy && asking != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
            port    <= 1'b0;
        end else begin
            for (int k = 0; k < PORTS; k++)
                waiting[k] <= asking[k] && !(start && int'(next_port) == k);
            if (start)
                port <= next_port;
        end
    end

    // R, the modulation and the size are taken at the start, the rest from the port served
    logic [31:0] correlation_sum;
    logic [1:0]  modulation;
    logic [6:0]  size12;
    logic [45:0] square_sum;
    logic [16:0] energy_sum;
    logic [17:0] correction_word;
    always_comb begin
        correlation_sum = request[0].correlation_sum;
        modulation      = request[0].modulation;
        size12          = request[0].size12;
        square_sum      = request[0].square_sum;
        energy_sum      = request[0].energy_sum;
        correction_word = request[0].correction_word;
        for (int k = 1; k < PORTS; k++) begin
            if (int'(next_port) == k) begin
                correlation_sum = request[k].correlation_sum;
                modulation      = request[k].modulation;
                size12          = request[k].size12;
            end
            if (int'(port) == k) begin
                square_sum      = request[k].square_sum;
                energy_sum      = request[k].energy_sum;
                correction_word = request[k].correction_word;
            end
        end
    end

    logic [45:0]        error_value, error_term;
    logic signed [33:0] residual;
    logic               correlation_zero, delta_zero;
    logic [31:0]        correlation_value;
    logic [15:0]        unit;
    logic [1:0]         modulation_value;
    logic [1:0]         size_class;

    // compare with a constant as a chain of gates, which maps to a few LUTs instead of a
    // carry chain
    function automatic logic above(input logic [10:0] value, input logic [10:0] limit);
        logic result;
        result = 1'b0;
        for (int k = 0; k < 11; k++)
            result = limit[k] ? value[k] && result : value[k] || result;
        return result;
    endfunction

    // leading one
    function automatic logic [5:0] leading_one(input logic [47:0] x);
        logic [5:0] group_valid;
        logic [2:0] inner [6];
        logic [2:0] group;
        for (int g = 0; g < 6; g++) begin
            group_valid[g] = |x[8*g +: 8];
            inner[g] = '0;
            for (int k = 0; k < 8; k++)
                if (x[8*g + k])
                    inner[g] = 3'(k);
        end
        group = '0;
        for (int g = 0; g < 6; g++)
            if (group_valid[g])
                group = 3'(g);

        // the bit within the group is picked by the same priority rather than by the group
        // number, which maps to fewer LUTs
        return {group, group_valid[5] ? inner[5] : group_valid[4] ? inner[4]
                     : group_valid[3] ? inner[3] : group_valid[2] ? inner[2]
                     : group_valid[1] ? inner[1] : inner[0]};
    endfunction

    // logarithm table in the lower and antilogarithm table in the upper half of one block RAM
    logic [17:0] function_table [512];
    initial begin
        for (int k = 0; k < 256; k++) begin
            function_table[k]       = 18'(LOG_TABLE[k]);
            function_table[256 + k] = 18'(EXP_TABLE[k]);
        end
    end

    // log2 in four stages, for operands of up to 34 bits
    // The error sum goes through the first two stages as well. Its leading one is raised to
    // at least bit 17, and the window below it is its 18-bit mantissa.
    logic [45:0] log_in;
    logic [45:0] log_x0, log_x1;
    logic [5:0]  log_e1, log_e2;
    logic [17:0] log_window;
    logic        error_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] log_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] log_out;

    // the variable shifts go in steps of a few bits each, which yosys maps to fewer LUTs than
    // one shifter
    assign error_entry = step == 5'd8;
    assign log_window  = 18'(21'(33'({log_x1, 17'd0} >> {log_e1[5:4], 4'b0000}) >> {log_e1[3:2], 2'b00})
                                 >> log_e1[1:0]);
    always_ff @(posedge clk) begin
        log_x0    <= log_in;
        log_x1    <= log_x0;
        log_e1    <= leading_one({2'd0, log_x0[45:18], log_x0[17] | error_entry, log_x0[16:0]});
        log_e2    <= log_e1;
        log_entry <= function_table[{1'b0, log_window[16:9]}];
        log_out   <= {log_e2, log_entry[11:0]};
    end

    // shared multiplier
    logic signed [17:0] multiply_a, multiply_b;
    logic signed [17:0] operand_a, operand_b;
    logic signed [35:0] product;
    logic               multiply, multiplying;
    always_ff @(posedge clk) begin
        operand_a   <= multiply_a;
        operand_b   <= multiply_b;
        multiplying <= multiply;
        if (multiplying)
            product <= operand_a * operand_b;
    end

    logic signed [20:0] log_signal, log_energy;
    logic signed [20:0] log_energy_shifted, log_base, log_ratio, log_delta;
    logic signed [20:0] log_sinr, log_bias, log_gain, log_factor;
    logic [5:0]         error_shift;
    logic signed [33:0] delta;
    logic [31:0]        signal;
    logic [17:0]        error_mantissa;
    logic [18:0]        correction_mantissa;
    logic [16:0]        exp_mantissa;
    logic signed [8:0]  exp_whole;
    logic signed [11:0] sinr_raw_wide, sinr_wide, bias_wide;

    // one subtractor takes both products of the error sum, the low one at step 5 and the
    // high one at step 6
    assign error_term = step == 5'd5 ? 46'(product) : 46'(product) << 17;

    // S is R with zero raised to one, and both operands of the error product and the
    // difference S - P come straight from R and P, which the multiplier holds from step 2 to 4
    assign signal   = {correlation_value[31:1], correlation_value[0] | correlation_zero};
    assign residual = signed'({1'b0, correlation_value, 1'b0}) - signed'(34'(product[32:0]));
    assign delta    = 34'(signal) - 34'(product[32:0]);

    logic [7:0]  exp_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] exp_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    always_ff @(posedge clk) begin
        exp_entry    <= function_table[{1'b1, exp_address}];
        exp_mantissa <= exp_entry[16:0];
    end

    // both antilogarithms leave the table through one right shift of the mantissa placed at
    // bit 23, by 23 - e for the correction term and by 15 - e for the gain
    logic [4:0]  exp_amount;
    logic [23:0] exp_shifted;
    always_ff @(posedge clk) begin
        logic signed [9:0] amount;
        amount = (step == 5'd12 ? 10'sd23 : 10'sd15) - 10'(exp_whole);
        exp_amount <= !amount[9] && amount[8:5] != '0 ? 5'd31 : 5'(amount);
    end
    assign exp_shifted = ({exp_mantissa, 7'd0} >> {exp_amount[4:2], 2'b00}) >> exp_amount[1:0];

    logic [6:0] correction_index;
    always_comb begin
        logic signed [11:0] offset_index;
        offset_index = sinr_raw_wide - 12'(CORRECTION_LOW);
        if (offset_index[11])
            correction_index = '0;
        else if (offset_index[10:7] != '0)
            correction_index = 7'd127;
        else
            correction_index = offset_index[6:0];
    end
    // two offsets per table word
    logic signed [8:0] correction_offset;
    assign correction_offset  = correction_index[0] ? correction_word[17:9] : correction_word[8:0];

    logic signed [9:0] scale_q;
    always_comb begin
        if (sinr_wide[11] && !above(sinr_wide[10:0], 11'(-161)))
            scale_q = -10'sd160;
        else if (!sinr_wide[11] && above(sinr_wide[10:0], 11'd200))
            scale_q = 10'sd200;
        else
            scale_q = sinr_wide[9:0];
    end

    // rounding half and log2 of the constellation norm, both in units of 2^-18
    logic signed [35:0] gain_offset;
    always_comb begin
        unique case (modulation_value)
            2'd0:    gain_offset = 36'sd32 - 36'sd4096 * 64;
            2'd1:    gain_offset = 36'sd32 - 36'sd13607 * 64;
            default: gain_offset = 36'sd32 - 36'sd22087 * 64;
        endcase
    end

    // antilog arguments go to the table address in the cycle they are formed
    logic signed [20:0] log_correction_next, log_gain_next, log_factor_next;
    assign log_energy_shifted  = log_energy + (21'(error_shift) <<< 12);
    assign log_correction_next = (log_delta <<< 1) - log_energy_shifted;
    assign log_gain_next       = 21'((product + gain_offset) >>> 6);
    assign log_base            = (log_signal <<< 1) - log_energy_shifted;
    assign log_ratio           = log_energy - log_signal;
    assign log_factor_next     = log_gain + log_ratio;

    // range checks on the top bits take fewer cells than carry-chain compares
    function automatic logic [9:0] saturate10(input logic signed [11:0] value);
        if (value[11:9] != {3{value[11]}})
            return value[11] ? 10'h200 : 10'h1FF;
        return value[9:0];
    endfunction

    logic [17:0] noise_mantissa;
    always_comb begin
        logic signed [18:0] difference;
        difference = 19'(error_mantissa) - 19'(correction_mantissa);
        noise_mantissa = difference[18] || difference[17:0] == '0 ? 18'd1 : difference[17:0];
    end

    always_comb begin
        log_in     = '0;
        multiply   = 1'b1;
        multiply_a = '0;
        multiply_b = '0;
        unique case (step)
            5'd0:  begin multiply_a = 18'(correction_word[15:0]); multiply_b = 18'(energy_sum); end
            5'd1:  begin log_in = 46'(signal); multiply = 1'b0; end
            5'd2:  begin log_in = 46'(product[32:0]); multiply = 1'b0; end
            5'd3:  begin
                log_in     = 46'(energy_sum);
                multiply_a = 18'(unit);
                multiply_b = 18'({1'b0, residual[16:0]});
            end
            5'd4:  begin
                log_in     = 46'(delta < 0 ? 34'(-delta) : delta);
                multiply_a = 18'(unit);
                multiply_b = 18'(residual >>> 17);
            end
            5'd7:  begin log_in = error_value; multiply = 1'b0; end
            5'd14: begin log_in = 46'(noise_mantissa); multiply = 1'b0; end
            5'd19: begin multiply_a = 18'(log_sinr >>> 2); multiply_b = K40; end
            5'd20: begin multiply_a = 18'(log_bias >>> 2); multiply_b = K80; end
            5'd25: begin multiply_a = 18'(scale_q); multiply_b = KQ; end
            default: multiply = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                step <= step + 5'd1;
                if (step == 5'd31) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        // R is tested a cycle after the start, from the held copy, because it comes straight from
        // a block RAM output without its register, and S is first read at step 1
        correlation_zero <= correlation_value == '0;
        if (start) begin
            correlation_value <= correlation_sum;
            modulation_value  <= modulation;
            size_class        <= 2'(above(11'(size12), 11'd5)) + 2'(above(11'(size12), 11'd16))
                               + 2'(above(11'(size12), 11'd40));
        end

        // the error sum is Y - A (2R - P), with the product split at bit 17
        unique case (step)
            5'd0:  unit <= correction_word[15:0];
            5'd4: begin
                delta_zero  <= delta == '0;
                error_value <= square_sum;
            end
            5'd5: begin
                log_signal  <= 21'(log_out);
                error_value <= error_value - error_term;
            end
            5'd6: begin
                log_bias    <= log_signal - 21'(log_out);
                error_value <= error_value - error_term;
            end
            5'd7:  log_energy <= 21'(log_out);
            5'd8:  log_delta  <= 21'(log_out);
            5'd9: begin
                error_mantissa <= log_window;
                error_shift    <= log_e1 - 6'd17;
            end
            5'd10: begin
                exp_address <= log_correction_next[11:4];
                exp_whole   <= 9'(log_correction_next >>> 12);
            end
            5'd13: begin
                if (delta_zero || exp_whole[8])
                    correction_mantissa <= '0;
                else if (!exp_whole[8] && above(11'(exp_whole[7:0]), 11'd17))
                    correction_mantissa <= 19'h40000;
                else
                    correction_mantissa <= 19'(exp_shifted);
            end
            5'd18: log_sinr <= log_base - 21'(log_out);
            5'd21: sinr_raw_wide <= 12'((product + 36'sd524288) >>> 20);
            5'd22: bias_wide     <= 12'((product + 36'sd524288) >>> 20);
            5'd24: sinr_wide     <= sinr_raw_wide + 12'(correction_offset);
            5'd27: begin
                log_gain    <= log_gain_next;
                exp_address <= log_gain_next[11:4];
                exp_whole   <= 9'(log_gain_next >>> 12);
            end
            5'd28: begin
                log_factor  <= log_factor_next;
                exp_address <= log_factor_next[11:4];
            end
            default: ;
        endcase
    end

    // results, held per port until its next division
    logic [23:0]       gain [PORTS];
    logic [16:0]       factor_mantissa [PORTS];
    logic signed [7:0] factor_shift [PORTS];
    logic [9:0]        sinr_raw [PORTS], sinr [PORTS], bias [PORTS];
    always_ff @(posedge clk) begin
        for (int k = 0; k < PORTS; k++) begin
            if (int'(port) == k && step == 5'd30)
                gain[k] <= !exp_whole[8] && exp_whole[7:4] != '0 ? 24'hFFFFFF : exp_shifted;
            if (int'(port) == k && step == 5'd31) begin
                factor_mantissa[k] <= exp_mantissa;
                factor_shift[k]    <= 8'((log_factor >>> 12) - 21'sd8);
                sinr_raw[k]        <= saturate10(sinr_raw_wide);
                sinr[k]            <= saturate10(sinr_wide);
                bias[k]            <= saturate10(bias_wide);
            end
        end
    end

    // a port's amplitude is read while it is not served, and it is in correction_word at
    // step 0 because the lane holds the address for at least two cycles before a request
    always_comb begin
        for (int k = 0; k < PORTS; k++) begin
            reply[k].done               = done && int'(port) == k;
            // R is taken at the start, D is read up to step 3 and the upper part of Y from step 4
            reply[k].sums_upper         = busy && int'(port) == k && step >= 5'd3;
            reply[k].correction_address = busy && int'(port) == k
                                        ? {modulation_value, size_class, correction_index[6:1]}
                                        : request[k].amplitude_address;
            reply[k].gain               = gain[k];
            reply[k].factor_mantissa    = factor_mantissa[k];
            reply[k].factor_shift       = factor_shift[k];
            reply[k].sinr_raw           = sinr_raw[k];
            reply[k].sinr               = sinr[k];
            reply[k].bias               = bias[k];
        end
    end
endmodule
