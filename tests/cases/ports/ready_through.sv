// a ready that follows the valid in the same cycle, which check_ports.py must reject
module ready_through (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       request_valid,
    input  logic [3:0] request_size,
    output logic       request_ready,
    output logic [3:0] held_size
);
    logic [3:0] space;

    assign request_ready = request_valid && request_size <= space;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            space     <= 4'd8;
            held_size <= '0;
        end else if (request_ready) begin
            space     <= space - request_size;
            held_size <= request_size;
        end
    end
endmodule
