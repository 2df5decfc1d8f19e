// MAC column: one output channel, eight INT8 lanes a cycle into a 24-bit accumulator.
module nlf_mac_column (
  input  logic        clk,
  input  logic [63:0] weight,        // this column's slice of the weight bus
  input  logic [63:0] activation,    // pixel word, lane i in 8 i + 7 : 8 i
  input  logic        acc_first,     // lines up with tree_sum
  input  logic        acc_last,
  output logic [23:0] result         // held from the cycle after the last tap
);

  logic [63:0] weight_reg;           // column weight register
  logic [63:0] weight_op;            // operand registers
  logic [63:0] act_op;
  logic [15:0] product [8];
  logic [17:0] pair_sum [2];
  logic [18:0] tree_sum;
  logic [23:0] acc;
  logic [23:0] acc_next;

  // OPERANDS
  always_ff @(posedge clk) begin
    weight_reg <= weight;
    weight_op <= weight_reg;
    act_op <= activation;
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      product[i] <= 16'($signed(act_op[8*i +: 8]) * $signed(weight_op[8*i +: 8]));
    end
  end

  // ADDER TREE
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      pair_sum[j] <= 18'($signed(product[4*j])) + 18'($signed(product[4*j+1]))
                     + 18'($signed(product[4*j+2])) + 18'($signed(product[4*j+3]));
    end
  end

  always_ff @(posedge clk) begin
    tree_sum <= 19'($signed(pair_sum[0])) + 19'($signed(pair_sum[1]));
  end

  // ACCUMULATOR
  always_comb begin
    if (acc_first)
      acc_next = 24'($signed(tree_sum));
    else
      acc_next = acc + 24'($signed(tree_sum));
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
    if (acc_last)
      result <= acc_next;
  end

endmodule
