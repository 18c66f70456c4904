// The replay stores as black boxes: their read data is free in every step

(* blackbox *)
module replay_data_ram (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);
endmodule

(* blackbox *)
module replay_tag_ram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [27:0] write_data,
    output logic [27:0] read_data
);
endmodule
