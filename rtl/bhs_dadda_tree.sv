module bhs_dadda_tree #(
  parameter int COLUMNS = 20,
  parameter logic [COLUMNS-1:0][7:0] HEIGHTS = '0,
  localparam int BITS = input_bits()
) (
  input  logic clk,
  input  logic [BITS-1:0] bits,
  output logic [COLUMNS-1:0] row_sum,
  output logic [COLUMNS-1:0] row_carry
);

  function automatic int input_bits();
    int total;
    total = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      total = total + int'(HEIGHTS[c]);
    end
    return total;
  endfunction

  // 2, 3, 4, 6, 9, 13, 19, 28, ...
  function automatic int dadda_limit(int index);
    int limit;
    limit = 2;
    for (int step = 1; step < index; step++) begin
      limit = limit + limit / 2;
    end
    return limit;
  endfunction

  function automatic int stage_count();
    int tallest;
    int count;
    tallest = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (int'(HEIGHTS[c]) > tallest) begin
        tallest = int'(HEIGHTS[c]);
      end
    end
    count = 0;
    while (dadda_limit(count + 1) < tallest) begin
      count = count + 1;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  // per level and column: bits at the level, full and half adders of the stage,
  // offset of the column in node, and the place of the first carry arriving
  localparam int ITEM_HEIGHT = 0;
  localparam int ITEM_FULL = 1;
  localparam int ITEM_HALF = 2;
  localparam int ITEM_OFFSET = 3;
  localparam int ITEM_CARRY_SLOT = 4;

  typedef logic [STAGES:0][COLUMNS-1:0][4:0][15:0] plan_t;

  // adders of a stage take only bits of their own level and put their carries
  // into the next one
  function automatic plan_t build_plan();
    plan_t entries;
    int height [COLUMNS];
    int offset;
    int limit;
    int carry;
    int total;
    int excess;
    int full;
    int half;
    for (int c = 0; c < COLUMNS; c++) begin
      height[c] = int'(HEIGHTS[c]);
    end
    offset = 0;
    for (int s = 0; s <= STAGES; s++) begin
      limit = dadda_limit(STAGES - s);
      carry = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        total = height[c] + carry;
        excess = total - limit;
        if (excess < 0 || s == STAGES) begin
          excess = 0;
        end
        full = excess / 2;
        half = excess % 2;
        entries[s][c][ITEM_HEIGHT] = 16'(height[c]);
        entries[s][c][ITEM_FULL] = 16'(full);
        entries[s][c][ITEM_HALF] = 16'(half);
        entries[s][c][ITEM_OFFSET] = 16'(offset);
        entries[s][c][ITEM_CARRY_SLOT] = 16'(height[c] - full - full - half);
        offset = offset + height[c];
        height[c] = total - full - full - half;
        carry = full + half;
      end
    end
    return entries;
  endfunction

  localparam plan_t PLAN = build_plan();
  localparam int FINAL_BASE = int'(PLAN[STAGES][0][ITEM_OFFSET]);
  localparam int NODES = int'(PLAN[STAGES][COLUMNS-1][ITEM_OFFSET]) + int'(PLAN[STAGES][COLUMNS-1][ITEM_HEIGHT]);
  localparam int FINAL_BITS = NODES - FINAL_BASE;

  // node holds every level in turn, level 0 being the input, and within a level
  // the bits of each column side by side from column 0 up
  logic [NODES-1:0] node;
  logic [FINAL_BITS-1:0] reduced;

  assign node[BITS-1:0] = bits;

  // reduction stages
  for (genvar s = 0; s < STAGES; s++) begin : stage
    for (genvar c = 0; c < COLUMNS; c++) begin : column
      localparam int HEIGHT = int'(PLAN[s][c][ITEM_HEIGHT]);
      localparam int FULL = int'(PLAN[s][c][ITEM_FULL]);
      localparam int HALF = int'(PLAN[s][c][ITEM_HALF]);
      localparam int SOURCE = int'(PLAN[s][c][ITEM_OFFSET]);
      localparam int TARGET = int'(PLAN[s+1][c][ITEM_OFFSET]);
      localparam int USED = FULL + FULL + FULL + HALF + HALF;
      localparam int KEPT = HEIGHT - USED;

      if (KEPT > 0) begin : pass
        assign node[TARGET +: KEPT] = node[SOURCE + USED +: KEPT];
      end

      if (FULL + HALF > 0) begin : reduce
        logic [FULL+HALF-1:0] carry;

        for (genvar k = 0; k < FULL; k++) begin : full
          bhs_full_adder adder (
            .a(node[SOURCE + k + k + k]),
            .b(node[SOURCE + k + k + k + 1]),
            .carry_in(node[SOURCE + k + k + k + 2]),
            .sum(node[TARGET + KEPT + k]),
            .carry(carry[k])
          );
        end

        if (HALF > 0) begin : half
          bhs_half_adder adder (
            .a(node[SOURCE + USED - 2]),
            .b(node[SOURCE + USED - 1]),
            .sum(node[TARGET + KEPT + FULL]),
            .carry(carry[FULL])
          );
        end

        // carries out of the top column fall outside the product and are dropped
        if (c + 1 < COLUMNS) begin : carry_out
          localparam int CARRY_TARGET = int'(PLAN[s+1][c+1][ITEM_OFFSET]) + int'(PLAN[s][c+1][ITEM_CARRY_SLOT]);
          assign node[CARRY_TARGET +: FULL + HALF] = carry;
        end
      end
    end
  end

  // only bits that exist at the last level are registered, so the empty places
  // of the two rows cost no flop
  always_ff @(posedge clk) begin
    reduced <= node[FINAL_BASE +: FINAL_BITS];
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : result
    localparam int HEIGHT = int'(PLAN[STAGES][c][ITEM_HEIGHT]);
    localparam int SOURCE = int'(PLAN[STAGES][c][ITEM_OFFSET]) - FINAL_BASE;

    if (HEIGHT > 0) begin : first
      assign row_sum[c] = reduced[SOURCE];
    end else begin : first_empty
      assign row_sum[c] = 1'b0;
    end

    if (HEIGHT > 1) begin : second
      assign row_carry[c] = reduced[SOURCE + 1];
    end else begin : second_empty
      assign row_carry[c] = 1'b0;
    end
  end

endmodule
