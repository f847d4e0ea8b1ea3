module bhs_complex_mixer_tb;

  localparam int LATENCY = 2;

  logic clk;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic [9:0] lo_cos;
  logic [9:0] lo_sin;
  logic [20:0] mix_i;
  logic [20:0] mix_q;

  logic [20:0] expected_i [LATENCY+1];
  logic [20:0] expected_q [LATENCY+1];
  int applied;
  int errors;

  bhs_complex_mixer dut (
    .clk(clk),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .lo_cos(lo_cos),
    .lo_sin(lo_sin),
    .mix_i(mix_i),
    .mix_q(mix_q)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic int signed_value(logic [9:0] operand);
    return int'($signed(operand));
  endfunction

  // one vector per cycle, each checked LATENCY cycles after it was applied
  task automatic apply(logic [9:0] i, logic [9:0] q, logic [9:0] c, logic [9:0] s);
    int slot;
    @(negedge clk);
    if (applied >= LATENCY) begin
      slot = (applied - LATENCY) % (LATENCY + 1);
      if (mix_i !== expected_i[slot] || mix_q !== expected_q[slot]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("mismatch at vector %0d: mix_i %h expected %h, mix_q %h expected %h",
                   applied - LATENCY, mix_i, expected_i[slot], mix_q, expected_q[slot]);
        end
      end
    end
    slot = applied % (LATENCY + 1);
    sample_i = i;
    sample_q = q;
    lo_cos = c;
    lo_sin = s;
    expected_i[slot] = 21'(signed_value(i) * signed_value(c) - signed_value(q) * signed_value(s));
    expected_q[slot] = 21'(signed_value(i) * signed_value(s) + signed_value(q) * signed_value(c));
    applied = applied + 1;
  endtask

  initial begin
    applied = 0;
    errors = 0;

    // every operand pair of the sample_i x lo_cos and sample_q x lo_sin products
    for (int a = 0; a < 1024; a++) begin
      for (int b = 0; b < 1024; b++) begin
        apply(10'(a), 10'(b), 10'(b), 10'(a ^ 'h155));
      end
    end

    // every operand pair of the sample_i x lo_sin and sample_q x lo_cos products
    for (int a = 0; a < 1024; a++) begin
      for (int b = 0; b < 1024; b++) begin
        apply(10'(a), 10'(b), 10'(a ^ 'h2aa), 10'(b));
      end
    end

    // all four operands random
    for (int n = 0; n < 100000; n++) begin
      apply(10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom));
    end

    // flush the pipeline
    for (int n = 0; n < LATENCY; n++) begin
      apply('0, '0, '0, '0);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL bhs_complex_mixer: %0d of %0d vectors wrong", errors, applied - LATENCY);
    end
    $display("PASS bhs_complex_mixer: %0d vectors", applied - LATENCY);
    $finish;
  end

endmodule
