// Library macro for the control of release 4.0's correlator proof. Its read word is a fixed
// function of the address, which keeps the control's trace within reach of bounded model checking.
module fakeram7_256x256 (
    output logic [255:0]  rd_out,
    input  logic [7:0]    addr_in,
    input  logic          we_in,
    input  logic [255:0]  wd_in,
    input  logic          clk,
    input  logic          ce_in
);

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= {32{addr_in}};
        end
    end

endmodule
