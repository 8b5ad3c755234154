// Read-back routing case

module drt_readback (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] data_in,
    output logic [7:0] data_out
);

    logic [7:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
            data_out <= '0;
        end else begin
            stage <= data_in;
            data_out <= stage ^ {data_out[6:0], data_out[7]};
        end
    end

endmodule
