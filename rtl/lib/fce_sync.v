module fce_sync #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_meta <= data_in;
      sync_out <= sync_meta;
    end
  end

  assign data_out = sync_out;

endmodule
