// synthesizable engine stand-in for timing the lane alone
module idft_engine (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         open_valid,
    input  logic         open_stream,
    input  logic [6:0]   open_size,
    output logic         open_done,
    output logic         open_accepted,
    input  logic         sample_valid,
    output logic         sample_ready,
    input  logic         sample_stream,
    input  logic [31:0]  sample_data,
    input  logic         close_valid,
    output logic         close_ready,
    input  logic         close_stream,
    input  logic         close_keep,
    input  logic [5:0]   close_tag,

    output logic         result_valid,
    output logic [5:0]   result_tag,
    output logic         result_first,
    output logic         result_last,
    output logic [143:0] result_data
);
    logic [6:0]   size [2];
    logic [8:0]   beats;
    logic [143:0] lfsr;
    logic [31:0]  last_sample;
    logic         open_seen;

    assign sample_ready = 1'b1;
    assign close_ready  = 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            size         <= '{default: '0};
            beats        <= '0;
            lfsr         <= {144{1'b1}};
            last_sample  <= '0;
            open_seen    <= 1'b0;
            open_done    <= 1'b0;
            open_accepted <= 1'b0;
            result_valid <= 1'b0;
            result_tag   <= '0;
            result_first <= 1'b0;
            result_last  <= 1'b0;
            result_data  <= '0;
        end else begin
            lfsr <= {lfsr[142:0], lfsr[143] ^ lfsr[125] ^ lfsr[3] ^ lfsr[0]};
            open_seen     <= open_valid;
            open_done     <= open_seen;
            open_accepted <= open_seen && beats == '0;
            if (open_valid)
                size[open_stream] <= open_size;
            if (sample_valid)
                last_sample <= sample_data ^ {31'd0, sample_stream};

            result_valid <= beats != '0;
            result_first <= 1'b0;
            result_last  <= beats == 9'd1;
            result_data  <= lfsr ^ {112'd0, last_sample};
            if (close_valid && close_keep && beats == '0) begin
                beats        <= ({2'b00, size[close_stream]} << 1) + {2'b00, size[close_stream]} - 9'd1;
                result_tag   <= close_tag;
                result_first <= 1'b1;
            end else if (beats != '0) begin
                beats <= beats - 9'd1;
            end
        end
    end
endmodule
