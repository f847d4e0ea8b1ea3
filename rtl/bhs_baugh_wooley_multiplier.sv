module bhs_baugh_wooley_multiplier #(
  parameter int A_WIDTH = 10,
  parameter int B_WIDTH = 10,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [PRODUCT_WIDTH-1:0] row_sum,
  output logic [PRODUCT_WIDTH-1:0] row_carry
);

  localparam logic [PRODUCT_WIDTH-1:0] ONE = PRODUCT_WIDTH'(1);

  // Baugh-Wooley with Dadda reduction (Arithmetic, section 6.1.1). With a signed
  // operand the rows add up to a times b plus 2^(A_WIDTH + B_WIDTH - 1), modulo
  // 2^PRODUCT_WIDTH. The offset keeps every correction one inside the partial
  // products, so no bit of the registered rows is a constant.
  localparam logic [PRODUCT_WIDTH-1:0] BIAS = A_SIGNED || B_SIGNED ? ONE << (A_WIDTH + B_WIDTH - 1) : '0;

  // an inverted group of count partial products from column base takes
  // 2^base - 2^(base + count) to correct
  function automatic logic [PRODUCT_WIDTH-1:0] correction();
    logic [PRODUCT_WIDTH-1:0] total;
    int count;
    total = BIAS;
    if (A_SIGNED) begin
      count = B_SIGNED ? B_WIDTH - 1 : B_WIDTH;
      total = total + (ONE << (A_WIDTH - 1)) - (ONE << (A_WIDTH - 1 + count));
    end
    if (B_SIGNED) begin
      count = A_SIGNED ? A_WIDTH - 1 : A_WIDTH;
      total = total + (ONE << (B_WIDTH - 1)) - (ONE << (B_WIDTH - 1 + count));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = correction();

  function automatic int product_count(int column);
    int count;
    count = 0;
    for (int j = 0; j < B_WIDTH; j++) begin
      if (column - j >= 0 && column - j < A_WIDTH) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  typedef logic [PRODUCT_WIDTH-1:0][7:0] heights_t;

  function automatic heights_t column_heights();
    heights_t heights;
    for (int c = 0; c < PRODUCT_WIDTH; c++) begin
      heights[c] = 8'(product_count(c) + int'(CORRECTION[c]));
    end
    return heights;
  endfunction

  localparam heights_t HEIGHTS = column_heights();

  function automatic int column_base(int column);
    int base;
    base = 0;
    for (int c = 0; c < column; c++) begin
      base = base + int'(HEIGHTS[c]);
    end
    return base;
  endfunction

  localparam int BITS = column_base(PRODUCT_WIDTH);

  logic [BITS-1:0] bits;

  // correction ones, first in their columns so that the first adder takes them
  for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : constant
    if (CORRECTION[c]) begin : one
      assign bits[column_base(c)] = 1'b1;
    end
  end

  // partial products
  for (genvar j = 0; j < B_WIDTH; j++) begin : row
    for (genvar i = 0; i < A_WIDTH; i++) begin : term
      localparam bit INVERT = (A_SIGNED && i == A_WIDTH - 1) != (B_SIGNED && j == B_WIDTH - 1);
      localparam int FIRST_ROW = i + j >= A_WIDTH ? i + j - A_WIDTH + 1 : 0;
      localparam int POSITION = column_base(i + j) + int'(CORRECTION[i + j]) + j - FIRST_ROW;

      if (INVERT) begin : negative
        assign bits[POSITION] = ~(a[i] & b[j]);
      end else begin : positive
        assign bits[POSITION] = a[i] & b[j];
      end
    end
  end

  bhs_dadda_tree #(
    .COLUMNS(PRODUCT_WIDTH),
    .HEIGHTS(HEIGHTS)
  ) tree (
    .clk(clk),
    .bits(bits),
    .row_sum(row_sum),
    .row_carry(row_carry)
  );

endmodule
