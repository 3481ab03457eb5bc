module srq_booth_multiplier #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int MULTIPLIER_BITS = 16,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter int PRODUCT_BITS = 32,
  parameter bit ADDEND_ROW = 1'b0
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [PRODUCT_BITS-1:0]      addend,
  output logic [PRODUCT_BITS-1:0]      sum,
  output logic [PRODUCT_BITS-1:0]      carry
);

  // both operands as two's complement, an unsigned one with a zero on top
  localparam int X_BITS = MULTIPLICAND_BITS + (MULTIPLICAND_SIGNED ? 0 : 1);
  localparam int Y_BITS = MULTIPLIER_BITS + (MULTIPLIER_SIGNED ? 0 : 1);
  localparam int DIGITS = (Y_BITS + 1) / 2;
  localparam int ROW_BITS = X_BITS + 1;
  localparam int NEGATIVE_ROW = DIGITS;
  localparam int ROWS = DIGITS + (MULTIPLIER_SIGNED ? 1 : 0) + (ADDEND_ROW ? 1 : 0);
  localparam int WIDE_BITS = ROW_BITS + 2 * DIGITS + PRODUCT_BITS;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  if (DIGITS < 2) begin : g_check_digits
    $error("the multiplier needs at least two Booth digits");
  end

  // operands, the multiplier with the implied zero below its first digit
  logic [ROW_BITS-1:0] x;
  logic [2*DIGITS:0]   y;

  if (MULTIPLICAND_SIGNED) begin : g_signed_x
    assign x = {{(ROW_BITS - MULTIPLICAND_BITS){multiplicand[MULTIPLICAND_BITS-1]}}, multiplicand};
  end else begin : g_unsigned_x
    assign x = {{(ROW_BITS - MULTIPLICAND_BITS){1'b0}}, multiplicand};
  end

  if (MULTIPLIER_SIGNED) begin : g_signed_y
    assign y = {{(2 * DIGITS - MULTIPLIER_BITS){multiplier[MULTIPLIER_BITS-1]}}, multiplier, 1'b0};
  end else begin : g_unsigned_y
    assign y = {{(2 * DIGITS - MULTIPLIER_BITS){1'b0}}, multiplier, 1'b0};
  end

  // radix-4 digits and their partial products
  logic [DIGITS-1:0]   negative;
  logic [DIGITS-1:0]   sign;
  logic [PRODUCT_BITS-1:0] tree [LEVELS+1][ROWS];

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic                one;
    logic                two;
    logic [ROW_BITS-1:0] partial;

    assign one = y[2*j+1] ^ y[2*j];
    assign two = (y[2*j+2] & ~y[2*j+1] & ~y[2*j]) | (~y[2*j+2] & y[2*j+1] & y[2*j]);
    assign negative[j] = y[2*j+2];
    assign partial = (({ROW_BITS{one}} & x) | ({ROW_BITS{two}} & {x[ROW_BITS-2:0], 1'b0})) ^ {ROW_BITS{negative[j]}};
    assign sign[j] = partial[ROW_BITS-1];

    // The sign extension of every row is replaced by its inverted sign bit and
    // constant ones above it, and a negative digit adds its one in the next row.
    // The ones of the last row run to the top, for a product wider than the rows.
    if (j == 0) begin : g_first
      assign tree[0][0] = PRODUCT_BITS'(WIDE_BITS'({~sign[0], sign[0], sign[0], partial[ROW_BITS-2:0]}));
    end else if (j < DIGITS - 1) begin : g_next
      assign tree[0][j] = PRODUCT_BITS'(WIDE_BITS'({1'b1, ~sign[j], partial[ROW_BITS-2:0], 1'b0, negative[j-1]})
                                        << (2 * j - 2));
    end else begin : g_last
      assign tree[0][j] = PRODUCT_BITS'(WIDE_BITS'({{WIDE_BITS{1'b1}}, ~sign[j], partial[ROW_BITS-2:0], 1'b0,
                                                    negative[j-1]}) << (2 * j - 2));
    end
  end

  if (MULTIPLIER_SIGNED) begin : g_last_negative
    assign tree[0][NEGATIVE_ROW] = PRODUCT_BITS'(WIDE_BITS'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end

  // an optional row added to the product, such as a rounding constant
  if (ADDEND_ROW) begin : g_addend
    assign tree[0][ROWS-1] = addend;
  end else begin : g_no_addend
    logic unused_addend;

    assign unused_addend = ^addend;
  end

  // carry-save reduction, three rows to two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = 2 * GROUPS + COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_BITS-1:0] a;
      logic [PRODUCT_BITS-1:0] b;
      logic [PRODUCT_BITS-1:0] c;
      logic [PRODUCT_BITS-1:0] majority;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = PRODUCT_BITS'({majority, 1'b0});
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  assign sum = tree[LEVELS][0];

  if (ROWS > 1) begin : g_carry
    assign carry = tree[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
