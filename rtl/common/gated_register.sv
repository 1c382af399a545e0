// Register that loads data_in when enable is 1, behind one clock gate for
// every slice of at most SLICE bits, so that no gate drives more flops than
// a leaf buffer would. It holds by its gated clock, with no feedback mux.
module gated_register #(
  parameter int WIDTH = 1,
  parameter int SLICE = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int Slices = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < Slices; s++) begin : gen_slice
    localparam int Low = s * WIDTH / Slices;
    localparam int High = (s + 1) * WIDTH / Slices;

    logic                gated_clk;
    logic [High-Low-1:0] bits;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= data_in[High-1:Low];
    end

    assign data_out[High-1:Low] = bits;
  end

endmodule
