module bhs_sine_table_tb;

  localparam int LATENCY = 2;
  localparam real PI = 3.14159265358979323846;

  logic clk;
  logic [9:0] address;
  logic [9:0] cosine;
  logic [9:0] sine;

  logic [9:0] expected_cosine [LATENCY+1];
  logic [9:0] expected_sine [LATENCY+1];
  int applied;
  int errors;

  bhs_sine_table dut (
    .clk(clk),
    .address(address),
    .cosine(cosine),
    .sine(sine)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // 511 times the value at the middle of the address step, rounded half away from zero
  function automatic logic [9:0] scaled(real x);
    real product;
    product = 511.0 * x;
    if (product < 0.0) begin
      return 10'($rtoi(product - 0.5));
    end
    return 10'($rtoi(product + 0.5));
  endfunction

  task automatic apply(logic [9:0] lookup);
    int slot;
    real angle;
    @(negedge clk);
    if (applied >= LATENCY) begin
      slot = (applied - LATENCY) % (LATENCY + 1);
      if (sine !== expected_sine[slot] || cosine !== expected_cosine[slot]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("mismatch at vector %0d: sine %h expected %h, cosine %h expected %h",
                   applied - LATENCY, sine, expected_sine[slot], cosine, expected_cosine[slot]);
        end
      end
    end
    slot = applied % (LATENCY + 1);
    address = lookup;
    angle = 2.0 * PI * (real'(lookup) + 0.5) / 1024.0;
    expected_sine[slot] = scaled($sin(angle));
    expected_cosine[slot] = scaled($cos(angle));
    applied = applied + 1;
  endtask

  initial begin
    applied = 0;
    errors = 0;

    // table ends, typed in
    if (scaled($sin(2.0 * PI * 0.5 / 1024.0)) != 10'd2 || scaled($sin(2.0 * PI * 255.5 / 1024.0)) != 10'd511) begin
      errors = errors + 1;
      $display("reference disagrees with the table ends");
    end

    // every address, in order and in reverse
    for (int a = 0; a < 1024; a++) begin
      apply(10'(a));
    end
    for (int a = 1023; a >= 0; a--) begin
      apply(10'(a));
    end

    // random order
    for (int n = 0; n < 10000; n++) begin
      apply(10'($urandom));
    end

    for (int n = 0; n < LATENCY; n++) begin
      apply('0);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL bhs_sine_table: %0d of %0d vectors wrong", errors, applied - LATENCY);
    end
    $display("PASS bhs_sine_table: %0d vectors", applied - LATENCY);
    $finish;
  end

endmodule
