// Weight matrix store

module vdec_matrix (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic [4:0]            word,
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,
  output logic [1:0][63:0][7:0] matrix
);

  // word j of matrix m holds raster indices 4j to 4j+3, so the register
  // layout and the matrix layout are the same bits
  logic [31:0][31:0] store;

  always_ff @(posedge clk) begin
    if (rst) begin
      store <= {32{32'h1010_1010}};
    end else if (write) begin
      store[word] <= wdata;
    end
  end

  assign rdata = store[word];
  assign matrix = store;

endmodule
