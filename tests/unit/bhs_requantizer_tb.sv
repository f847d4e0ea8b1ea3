module bhs_requantizer_tb;

  localparam int LATENCY = 3;
  localparam int RANDOM_VECTORS = 2000000;

  logic clk;
  logic [20:0] value;
  logic [15:0] scale;
  logic [4:0] shift;
  logic [7:0] result;

  logic [7:0] expected [LATENCY+1];
  int applied;
  int errors;

  bhs_requantizer dut (
    .clk(clk),
    .value(value),
    .scale(scale),
    .shift(shift),
    .result(result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Arithmetic, section 6.1.4, without ReLU
  function automatic logic [7:0] requantize(longint acc, longint factor, int amount);
    longint total;
    total = acc * factor;
    if (amount != 0) begin
      total = (total + (longint'(1) << (amount - 1))) >>> amount;
    end
    if (total > 127) begin
      total = 127;
    end
    if (total < -128) begin
      total = -128;
    end
    return 8'(total);
  endfunction

  task automatic apply(longint acc, longint factor, int amount);
    int slot;
    @(negedge clk);
    if (applied >= LATENCY) begin
      slot = (applied - LATENCY) % (LATENCY + 1);
      if (result !== expected[slot]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("mismatch at vector %0d: result %h expected %h", applied - LATENCY, result, expected[slot]);
        end
      end
    end
    slot = applied % (LATENCY + 1);
    value = 21'(acc);
    scale = 16'(factor);
    shift = 5'(amount);
    expected[slot] = requantize(longint'($signed(21'(acc))), factor & 'hffff, amount);
    applied = applied + 1;
  endtask

  // one vector with a typed-in answer, checked against the reference function
  task automatic example(longint acc, longint factor, int amount, logic [7:0] answer);
    if (requantize(acc, factor, amount) !== answer) begin
      errors = errors + 1;
      $display("reference disagrees with the example %0d x %0d >> %0d", acc, factor, amount);
    end
    apply(acc, factor, amount);
  endtask

  longint values [] = '{-1048576, -1048575, -1048574, -65536, -40000, -1000, -129, -128, -127, -5, -2, -1,
                        0, 1, 2, 5, 127, 128, 129, 1000, 40000, 65535, 1048573, 1048574, 1048575};
  longint scales [] = '{0, 1, 2, 3, 255, 256, 'h0fff, 'h1000, 'h1001, 'h7fff, 'h8000, 'hfffe, 'hffff};
  longint limit_points [] = '{-129, -128, 0, 127, 128};

  initial begin
    longint acc;
    longint factor;
    longint limit;
    longint rounding;
    int amount;
    applied = 0;
    errors = 0;

    // examples of Arithmetic, section 6.1.4
    example(1000, 1, 4, 8'h3f);
    example(1000, 1, 3, 8'h7d);
    example(-1000, 1, 4, 8'hc2);
    example(300, 3, 2, 8'h7f);
    example(5, 1, 1, 8'h03);
    example(-5, 1, 1, 8'hfe);
    example(40000, 1, 0, 8'h7f);
    example(-40000, 1, 0, 8'h80);

    // boundary operands at every shift
    foreach (values[v]) begin
      foreach (scales[s]) begin
        for (amount = 0; amount < 32; amount++) begin
          apply(values[v], scales[s], amount);
        end
      end
    end

    // values on both sides of each clamp edge and of zero
    foreach (scales[s]) begin
      if (scales[s] != 0) begin
        for (amount = 0; amount < 32; amount++) begin
          rounding = amount == 0 ? 0 : longint'(1) << (amount - 1);
          foreach (limit_points[p]) begin
            limit = (limit_points[p] <<< amount) - rounding;
            acc = limit / scales[s];
            for (longint offset = -2; offset <= 2; offset++) begin
              if (acc + offset >= -1048576 && acc + offset <= 1048575) begin
                apply(acc + offset, scales[s], amount);
              end
            end
          end
        end
      end
    end

    // random operands, half of them with short values so that fewer results clamp
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      acc = longint'($signed(21'($urandom)));
      factor = longint'($urandom_range(65535, 0));
      amount = $urandom_range(31, 0);
      if (n % 2 == 1) begin
        acc = acc >>> $urandom_range(20, 0);
        factor = factor >> $urandom_range(16, 0);
      end
      apply(acc, factor, amount);
    end

    for (int n = 0; n < LATENCY; n++) begin
      apply(0, 0, 0);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL bhs_requantizer: %0d of %0d vectors wrong", errors, applied - LATENCY);
    end
    $display("PASS bhs_requantizer: %0d vectors", applied - LATENCY);
    $finish;
  end

endmodule
