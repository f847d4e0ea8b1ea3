module bhs_baugh_wooley_multiplier_tb;

  localparam int SHAPES = 10;
  localparam int A_WIDTHS [SHAPES] = '{4, 4, 4, 4, 6, 3, 10, 10, 21, 21};
  localparam int B_WIDTHS [SHAPES] = '{4, 4, 4, 4, 3, 7, 10, 10, 16, 16};
  localparam bit A_SIGNS [SHAPES] = '{0, 1, 0, 1, 1, 0, 1, 1, 1, 1};
  localparam bit B_SIGNS [SHAPES] = '{0, 0, 1, 1, 0, 1, 1, 1, 0, 0};
  localparam int PRODUCT_WIDTHS [SHAPES] = '{8, 8, 8, 8, 12, 10, 20, 21, 37, 38};
  localparam int RANDOM_VECTORS = 200000;

  logic clk;
  int errors [SHAPES];
  int checked [SHAPES];
  bit done [SHAPES];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  for (genvar n = 0; n < SHAPES; n++) begin : shape
    localparam int A_WIDTH = A_WIDTHS[n];
    localparam int B_WIDTH = B_WIDTHS[n];
    localparam int WIDTH = PRODUCT_WIDTHS[n];
    localparam bit EXHAUSTIVE = A_WIDTH + B_WIDTH <= 20;
    localparam longint CORNERS [5] = '{0, 1, -1, 2, -2};

    logic [A_WIDTH-1:0] a;
    logic [B_WIDTH-1:0] b;
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;
    logic [WIDTH-1:0] expected;

    bhs_baugh_wooley_multiplier #(
      .A_WIDTH(A_WIDTH),
      .B_WIDTH(B_WIDTH),
      .A_SIGNED(A_SIGNS[n]),
      .B_SIGNED(B_SIGNS[n]),
      .PRODUCT_WIDTH(WIDTH)
    ) dut (
      .clk(clk),
      .a(a),
      .b(b),
      .row_sum(row_sum),
      .row_carry(row_carry)
    );

    function automatic longint operand(longint word, int width, bit is_signed);
      longint mask;
      mask = (longint'(1) << width) - 1;
      word = word & mask;
      if (is_signed && word[width-1]) begin
        return word - (longint'(1) << width);
      end
      return word;
    endfunction

    // rows must add up to the product plus 2^(A_WIDTH + B_WIDTH - 1) when an operand is signed
    task automatic check(longint x, longint y);
      longint bias;
      @(negedge clk);
      a = A_WIDTH'(x);
      b = B_WIDTH'(y);
      bias = A_SIGNS[n] || B_SIGNS[n] ? longint'(1) << (A_WIDTH + B_WIDTH - 1) : 0;
      expected = WIDTH'(operand(x, A_WIDTH, A_SIGNS[n]) * operand(y, B_WIDTH, B_SIGNS[n]) + bias);
      @(negedge clk);
      if (WIDTH'(row_sum + row_carry) !== expected) begin
        errors[n] = errors[n] + 1;
        if (errors[n] <= 5) begin
          $display("shape %0d: %h x %h gave %h, expected %h", n, a, b, WIDTH'(row_sum + row_carry), expected);
        end
      end
      checked[n] = checked[n] + 1;
    endtask

    initial begin
      longint x;
      longint y;
      errors[n] = 0;
      checked[n] = 0;
      if (EXHAUSTIVE) begin
        for (longint i = 0; i < longint'(1) << A_WIDTH; i++) begin
          for (longint j = 0; j < longint'(1) << B_WIDTH; j++) begin
            check(i, j);
          end
        end
      end else begin
        // small values, all ones, the top bit alone and all but the top bit
        for (int p = 0; p < 7; p++) begin
          for (int q = 0; q < 7; q++) begin
            x = p < 5 ? CORNERS[p] : p == 5 ? longint'(1) << (A_WIDTH - 1) : (longint'(1) << (A_WIDTH - 1)) - 1;
            y = q < 5 ? CORNERS[q] : q == 5 ? longint'(1) << (B_WIDTH - 1) : (longint'(1) << (B_WIDTH - 1)) - 1;
            check(x, y);
          end
        end
        for (int r = 0; r < RANDOM_VECTORS; r++) begin
          check({$urandom, $urandom}, {$urandom, $urandom});
        end
      end
      done[n] = 1'b1;
    end
  end

  initial begin
    int total_errors;
    int total_checked;
    wait (done.and());
    total_errors = 0;
    total_checked = 0;
    for (int n = 0; n < SHAPES; n++) begin
      total_errors = total_errors + errors[n];
      total_checked = total_checked + checked[n];
    end
    if (total_errors != 0) begin
      $fatal(1, "FAIL bhs_baugh_wooley_multiplier: %0d of %0d products wrong", total_errors, total_checked);
    end
    $display("PASS bhs_baugh_wooley_multiplier: %0d products in %0d shapes", total_checked, SHAPES);
    $finish;
  end

endmodule
