module mvi_fma3 #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          base, d1, d2, i, j,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int LATENCY = mvi_pkg::FMA_LATENCY;

  // a term is added exactly when its exponent lies within MIDDLE_REACH of the largest, or within
  // LOW_REACH once two terms are that close. Any other term only adds its sign one place below the
  // window. The least reaches that stay exact are 48 and 95, so both values carry a small margin.
  localparam int MIDDLE_REACH = 50;
  localparam int LOW_REACH = 100;
  localparam int WINDOW = LOW_REACH + 52;
  localparam int MAGNITUDE = WINDOW - 1;
  localparam int COUNT_WIDTH = $clog2(MAGNITUDE + 1);
  localparam int COARSE = 40;

  localparam logic [1:0] NUMBER = 2'd0;
  localparam logic [1:0] ZERO = 2'd1;
  localparam logic [1:0] INFINITY = 2'd2;
  localparam logic [1:0] NOT_A_NUMBER = 2'd3;

  localparam int BOOTH_ROWS [4] = '{13, 9, 6, 4};

  // zero count tree
  function automatic logic [8:0] zero_count(input logic [255:0] bits, input logic from_top);
    logic [255:0]      found;
    logic [255:0][7:0] count;
    found = bits;
    count = '0;
    for (int level = 0; level < 8; level++) begin
      for (int block = 0; block < (128 >> level); block++) begin
        logic first_found, second_found;
        logic [7:0] first_count, second_count;
        first_found = from_top ? found[2*block+1] : found[2*block];
        second_found = from_top ? found[2*block] : found[2*block+1];
        first_count = from_top ? count[2*block+1] : count[2*block];
        second_count = from_top ? count[2*block] : count[2*block+1];
        found[block] = first_found | second_found;
        count[block] = first_found ? first_count : second_count | 8'(1 << level);
      end
    end
    return found[0] ? {1'b0, count[0]} : 9'd256;
  endfunction

  if (LATENCY != 7) begin : latency_check
    $error("mvi_fma3 is built for FMA_LATENCY = 7");
  end

  // valid and tag pipelines
  logic [LATENCY:1]     valid;
  logic [TAG_WIDTH-1:0] tag [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[LATENCY-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    tag[1] <= in_tag;
    for (int stage = 2; stage <= LATENCY; stage++) tag[stage] <= tag[stage-1];
  end

  assign out_valid = valid[LATENCY];
  assign out_tag = tag[LATENCY];
  assign busy = |valid;

  // stage 1: inputs
  logic [4:0][31:0] operand_1;

  always_ff @(posedge clk) operand_1 <= {d2, j, d1, i, base};

  // booth digits of the multipliers d1 and d2
  // they are recoded ahead of the input registers, which leaves the partial product rows and the
  // carry-save layers to the second stage alone.
  logic [1:0][12:0] digit_negative, digit_one, digit_two;
  logic [1:0][12:0] digit_negative_1, digit_one_1, digit_two_1;

  always_comb begin
    for (int product = 0; product < 2; product++) begin
      logic [26:0] recoded;
      recoded = {3'b001, product == 0 ? d1[22:0] : d2[22:0], 1'b0};
      for (int r = 0; r < 13; r++) begin
        logic [2:0] digit;
        digit = recoded[2*r+:3];
        digit_negative[product][r] = digit[2] & ~(digit[1] & digit[0]);
        digit_one[product][r] = digit[1] ^ digit[0];
        digit_two[product][r] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    digit_negative_1 <= digit_negative;
    digit_one_1 <= digit_one;
    digit_two_1 <= digit_two;
  end

  // unpack
  logic [4:0]       operand_sign, operand_normal, operand_zero, operand_infinite, operand_nan;
  logic [4:0][7:0]  operand_exponent;
  logic [4:0][23:0] operand_mantissa;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      operand_sign[k] = operand_1[k][31];
      operand_exponent[k] = operand_1[k][30:23];
      operand_zero[k] = operand_exponent[k] == 8'h00;
      operand_normal[k] = !operand_zero[k] && operand_exponent[k] != 8'hFF;
      operand_infinite[k] = operand_exponent[k] == 8'hFF && operand_1[k][22:0] == '0;
      operand_nan[k] = operand_exponent[k] == 8'hFF && operand_1[k][22:0] != '0;
      operand_mantissa[k] = {1'b1, operand_1[k][22:0]};
    end
  end

  // term 0 is the base, term 1 is i*d1 and term 2 is j*d2
  logic [2:0]      term_real, term_sign, term_infinite, product_nan;
  logic [2:0][8:0] term_exponent;

  always_comb begin
    term_real = {operand_normal[3] & operand_normal[4], operand_normal[1] & operand_normal[2], operand_normal[0]};
    term_sign = {operand_sign[3] ^ operand_sign[4], operand_sign[1] ^ operand_sign[2], operand_sign[0]};
    term_exponent[0] = term_real[0] ? 9'(operand_exponent[0]) + 9'd126 : '0;
    term_exponent[1] = term_real[1] ? 9'(operand_exponent[1]) + 9'(operand_exponent[2]) : '0;
    term_exponent[2] = term_real[2] ? 9'(operand_exponent[3]) + 9'(operand_exponent[4]) : '0;
    product_nan[0] = 1'b0;
    product_nan[1] = (operand_infinite[1] & operand_zero[2]) | (operand_zero[1] & operand_infinite[2]);
    product_nan[2] = (operand_infinite[3] & operand_zero[4]) | (operand_zero[3] & operand_infinite[4]);
    term_infinite = {operand_infinite[3] | operand_infinite[4], operand_infinite[1] | operand_infinite[2],
                     operand_infinite[0]};
  end

  // special results
  logic       positive_infinity, negative_infinity;
  logic [1:0] special_kind;
  logic       special_sign;

  always_comb begin
    positive_infinity = |(term_infinite & ~term_sign);
    negative_infinity = |(term_infinite & term_sign);
    special_sign = 1'b0;
    if (|operand_nan || |product_nan || (positive_infinity && negative_infinity)) begin
      special_kind = NOT_A_NUMBER;
    end else if (positive_infinity || negative_infinity) begin
      special_kind = INFINITY;
      special_sign = negative_infinity;
    end else if (term_real == '0) begin
      special_kind = ZERO;
      special_sign = &term_sign;
    end else begin
      special_kind = NUMBER;
    end
  end

  // pairwise exponent differences
  // every distance to the largest exponent is one of these, so the order and the shift amounts
  // settle one stage later without a subtract after the compare.
  logic [2:0][2:0]      ahead_of, middle_of, low_of;
  logic [2:0][2:0][6:0] gap;
  logic signed [9:0]    difference [3][3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        difference[a][b] = $signed({1'b0, term_exponent[a]}) - $signed({1'b0, term_exponent[b]});
        ahead_of[a][b] = difference[a][b] >= 10'sd0;
        middle_of[a][b] = difference[a][b] <= $signed(10'(MIDDLE_REACH));
        low_of[a][b] = difference[a][b] <= $signed(10'(LOW_REACH));
        gap[a][b] = difference[a][b][6:0];
      end
    end
  end

  // far pair flags for the pairs (0, 1), (0, 2) and (1, 2)
  logic [2:0] pair_ahead, pair_behind, pair_raised, pair_lowered;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      automatic int a = pair == 2 ? 1 : 0;
      automatic int b = pair == 0 ? 1 : 2;
      pair_ahead[pair] = difference[a][b] >= 10'sd2;
      pair_behind[pair] = difference[a][b] <= -10'sd2;
      pair_raised[pair] = difference[a][b] == 10'sd1;
      pair_lowered[pair] = difference[a][b] == -10'sd1;
    end
  end

  // radix-4 booth multipliers
  logic [1:0][3:0][47:0] product_rows;

  for (genvar product = 0; product < 2; product++) begin : multiplier
    logic [23:0] multiplicand;

    assign multiplicand = operand_mantissa[2*product+1];

    for (genvar layer = 0; layer < 4; layer++) begin : reduction
      logic [47:0] row [BOOTH_ROWS[layer]];
      if (layer == 0) begin : booth
        logic [12:0] negative;
        for (genvar r = 0; r < 13; r++) begin : digits
          logic [24:0] chosen, signed_bits;
          logic [49:0] placed;
          assign negative[r] = digit_negative_1[product][r];
          assign chosen = digit_one_1[product][r] ? {1'b0, multiplicand}
                        : digit_two_1[product][r] ? {multiplicand, 1'b0} : '0;
          assign signed_bits = chosen ^ {25{negative[r]}};
          if (r == 0) begin : first
            assign placed = 50'({~negative[r], negative[r], negative[r], signed_bits});
          end else begin : other
            assign placed = {21'b0, 1'b1, ~negative[r], signed_bits, 2'b0} << (2 * r - 2)
                          | 50'(negative[r-1]) << (2 * r - 2);
          end
          assign row[r] = placed[47:0];
        end
      end else begin : compress
        localparam int GROUPS = BOOTH_ROWS[layer-1] / 3;
        for (genvar g = 0; g < GROUPS; g++) begin : adders
          logic [47:0] x, y, z;
          assign x = reduction[layer-1].row[3*g];
          assign y = reduction[layer-1].row[3*g+1];
          assign z = reduction[layer-1].row[3*g+2];
          assign row[2*g] = x ^ y ^ z;
          assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
        for (genvar r = 3 * GROUPS; r < BOOTH_ROWS[layer-1]; r++) begin : passed
          assign row[2*GROUPS+r-3*GROUPS] = reduction[layer-1].row[r];
        end
      end
    end
    for (genvar r = 0; r < 4; r++) begin : rows
      assign product_rows[product][r] = reduction[3].row[r];
    end
  end

  // stage 2: partial product rows, exponent flags
  logic [1:0][3:0][47:0] product_rows_2;
  logic [23:0]           base_mantissa_2;
  logic [2:0]            real_2, sign_2;
  logic [2:0][8:0]       term_exponent_2;
  logic [2:0][2:0]       ahead_of_2, middle_of_2, low_of_2;
  logic [2:0][2:0][6:0]  gap_2;
  logic [2:0]            pair_ahead_2, pair_behind_2, pair_raised_2, pair_lowered_2;
  logic [1:0]            special_kind_2;
  logic                  special_sign_2;

  always_ff @(posedge clk) begin
    product_rows_2 <= product_rows;
    base_mantissa_2 <= operand_mantissa[0];
    real_2 <= term_real;
    sign_2 <= term_sign;
    term_exponent_2 <= term_exponent;
    ahead_of_2 <= ahead_of;
    middle_of_2 <= middle_of;
    low_of_2 <= low_of;
    gap_2 <= gap;
    pair_ahead_2 <= pair_ahead;
    pair_behind_2 <= pair_behind;
    pair_raised_2 <= pair_raised;
    pair_lowered_2 <= pair_lowered;
    special_kind_2 <= special_kind;
    special_sign_2 <= special_sign;
  end

  // last carry-save layers and product add
  logic [1:0][47:0] product, first_sum, first_carry, product_sum, product_carry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first_sum[k] = product_rows_2[k][0] ^ product_rows_2[k][1] ^ product_rows_2[k][2];
      first_carry[k] = ((product_rows_2[k][0] & product_rows_2[k][1]) | (product_rows_2[k][0] & product_rows_2[k][2])
                      | (product_rows_2[k][1] & product_rows_2[k][2])) << 1;
      product_sum[k] = first_sum[k] ^ first_carry[k] ^ product_rows_2[k][3];
      product_carry[k] = ((first_sum[k] & first_carry[k]) | (first_sum[k] & product_rows_2[k][3])
                        | (first_carry[k] & product_rows_2[k][3])) << 1;
      product[k] = product_sum[k] + product_carry[k];
    end
  end

  // exponent order and window placement
  logic [2:0]      largest;
  logic [8:0]      exponent_max;
  logic [2:0][6:0] shift;
  logic [2:0]      close, near, far, within_middle, within_low;
  logic            two_close;

  always_comb begin
    largest[0] = ahead_of_2[0][1] & ahead_of_2[0][2];
    largest[1] = !largest[0] & ahead_of_2[1][2];
    largest[2] = !largest[0] & !largest[1];
    exponent_max = largest[0] ? term_exponent_2[0] : largest[1] ? term_exponent_2[1] : term_exponent_2[2];
    for (int k = 0; k < 3; k++) begin
      shift[k] = '0;
      within_middle[k] = 1'b1;
      within_low[k] = 1'b1;
      for (int m = 0; m < 3; m++) begin
        if (m != k && largest[m]) begin
          shift[k] = gap_2[m][k];
          within_middle[k] = middle_of_2[m][k];
          within_low[k] = low_of_2[m][k];
        end
      end
      close[k] = real_2[k] && within_middle[k];
    end
    two_close = (close[0] & close[1]) | (close[0] & close[2]) | (close[1] & close[2]);
    for (int k = 0; k < 3; k++) begin
      near[k] = close[k] || (real_2[k] && two_close && within_low[k]);
      far[k] = real_2[k] && !near[k];
    end
  end

  // of the two terms that can fall below the window, a is the base or i*d1 and b is i*d1 or j*d2
  logic       a_is_product, b_is_second;
  logic       far_a, far_b, sign_a, sign_b;
  logic       a_ahead, b_ahead, a_raised, b_raised;
  logic [8:0] lone_exponent;

  always_comb begin
    a_is_product = !far[0];
    b_is_second = far[2];
    far_a = a_is_product ? far[1] : far[0];
    far_b = b_is_second ? far[2] : far[1];
    sign_a = a_is_product ? sign_2[1] : sign_2[0];
    sign_b = b_is_second ? sign_2[2] : sign_2[1];
    case ({a_is_product, b_is_second})
      2'b00: {a_ahead, b_ahead, a_raised, b_raised} = {pair_ahead_2[0], pair_behind_2[0], pair_raised_2[0], pair_lowered_2[0]};
      2'b01: {a_ahead, b_ahead, a_raised, b_raised} = {pair_ahead_2[1], pair_behind_2[1], pair_raised_2[1], pair_lowered_2[1]};
      2'b11: {a_ahead, b_ahead, a_raised, b_raised} = {pair_ahead_2[2], pair_behind_2[2], pair_raised_2[2], pair_lowered_2[2]};
      default: {a_ahead, b_ahead, a_raised, b_raised} = '0;
    endcase
    lone_exponent = far[0] ? term_exponent_2[0] : far[1] ? term_exponent_2[1] : term_exponent_2[2];
  end

  // stage 3: products and shift amounts
  logic [1:0][47:0] product_3;
  logic [23:0]      base_mantissa_3;
  logic [2:0]       near_3, sign_3;
  logic [2:0][6:0]  shift_3;
  logic [8:0]       exponent_max_3, lone_exponent_3;
  logic             a_is_product_3, b_is_second_3, far_a_3, far_b_3, sign_a_3, sign_b_3;
  logic             a_ahead_3, b_ahead_3, a_raised_3, b_raised_3;
  logic [1:0]       special_kind_3;
  logic             special_sign_3;

  always_ff @(posedge clk) begin
    product_3 <= product;
    base_mantissa_3 <= base_mantissa_2;
    near_3 <= near;
    sign_3 <= sign_2;
    shift_3 <= shift;
    exponent_max_3 <= exponent_max;
    lone_exponent_3 <= lone_exponent;
    a_is_product_3 <= a_is_product;
    b_is_second_3 <= b_is_second;
    far_a_3 <= far_a;
    far_b_3 <= far_b;
    sign_a_3 <= sign_a;
    sign_b_3 <= sign_b;
    a_ahead_3 <= a_ahead;
    b_ahead_3 <= b_ahead;
    a_raised_3 <= a_raised;
    b_raised_3 <= b_raised;
    special_kind_3 <= special_kind_2;
    special_sign_3 <= special_sign_2;
  end

  // alignment into the window
  // a negative far term with no negative near term would need a correction of -1, which is a full
  // row of ones in the add. Those cases add the complements of all three terms instead and invert
  // the sum, so the correction always stays within three bits.
  logic [2:0][47:0]       magnitude;
  logic [2:0][WINDOW-1:0] term_vector;
  logic [2:0]             negative;
  logic                   invert;

  always_comb begin
    magnitude = {product_3, base_mantissa_3, 24'b0};
    negative = near_3 & sign_3;
    invert = negative == '0 && ((far_a_3 && sign_a_3) || (far_b_3 && sign_b_3));
    for (int k = 0; k < 3; k++) begin
      term_vector[k] = near_3[k] ? {3'b0, magnitude[k], (LOW_REACH + 1)'(0)} >> shift_3[k] : '0;
      term_vector[k] = term_vector[k] ^ {WINDOW{negative[k] | invert}};
    end
  end

  // sign of the far terms
  logic [47:0] pair_a, pair_b;
  logic [48:0] pair_a_aligned, pair_b_aligned;
  logic        a_larger, b_larger;
  logic        sticky, sticky_negative;

  always_comb begin
    pair_a = a_is_product_3 ? magnitude[1] : magnitude[0];
    pair_b = b_is_second_3 ? magnitude[2] : magnitude[1];
    pair_a_aligned = a_raised_3 ? {pair_a, 1'b0} : {1'b0, pair_a};
    pair_b_aligned = b_raised_3 ? {pair_b, 1'b0} : {1'b0, pair_b};
    a_larger = a_ahead_3 || (!b_ahead_3 && pair_a_aligned > pair_b_aligned);
    b_larger = b_ahead_3 || (!a_ahead_3 && pair_b_aligned > pair_a_aligned);
    if (far_a_3 && far_b_3) begin
      sticky = sign_a_3 == sign_b_3 || a_larger || b_larger;
      sticky_negative = sign_a_3 == sign_b_3 || a_larger ? sign_a_3 : sign_b_3;
    end else begin
      sticky = far_a_3 || far_b_3;
      sticky_negative = far_a_3 ? sign_a_3 : sign_b_3;
    end
  end

  // add-in at bit 0
  // negative terms arrive as ones' complements, so each adds its missing one here, and the far
  // terms add their sign. Under invert the complements of the three terms add 2 less the far sign.
  logic signed [3:0] far_sign;
  logic [2:0]        correction;

  always_comb begin
    far_sign = sticky ? (sticky_negative ? -4'sd1 : 4'sd1) : 4'sd0;
    if (invert) correction = 3'(4'sd2 - far_sign);
    else        correction = 3'(4'(negative[0]) + 4'(negative[1]) + 4'(negative[2]) + far_sign);
  end

  // a lone far term, for when the window sums to zero
  logic [47:0]        lone_magnitude;
  logic [23:0]        lone_kept;
  logic               lone_guard, lone_sticky, lone_sign;
  logic signed [11:0] lone_biased;

  always_comb begin
    lone_magnitude = far_a_3 ? pair_a : pair_b;
    lone_sign = far_a_3 ? sign_a_3 : sign_b_3;
    if (lone_magnitude[47]) begin
      lone_kept = lone_magnitude[47:24];
      lone_guard = lone_magnitude[23];
      lone_sticky = |lone_magnitude[22:0];
    end else begin
      lone_kept = lone_magnitude[46:23];
      lone_guard = lone_magnitude[22];
      lone_sticky = |lone_magnitude[21:0];
    end
    lone_biased = $signed({3'b0, lone_exponent_3}) - 12'sd127 + $signed({11'b0, lone_magnitude[47]});
  end

  // stage 4: aligned terms
  logic [2:0][WINDOW-1:0] term_vector_4;
  logic [2:0]             correction_4;
  logic                   invert_4, sticky_4;
  logic [8:0]             exponent_max_4;
  logic [23:0]            lone_kept_4;
  logic                   lone_guard_4, lone_sticky_4, lone_sign_4;
  logic signed [11:0]     lone_biased_4;
  logic [1:0]             special_kind_4;
  logic                   special_sign_4;

  always_ff @(posedge clk) begin
    term_vector_4 <= term_vector;
    correction_4 <= correction;
    invert_4 <= invert;
    sticky_4 <= sticky;
    exponent_max_4 <= exponent_max_3;
    lone_kept_4 <= lone_kept;
    lone_guard_4 <= lone_guard;
    lone_sticky_4 <= lone_sticky;
    lone_sign_4 <= lone_sign;
    lone_biased_4 <= lone_biased;
    special_kind_4 <= special_kind_3;
    special_sign_4 <= special_sign_3;
  end

  // three-term add
  logic [WINDOW-1:0] partial_sum, partial_carry, sum;

  always_comb begin
    partial_sum = term_vector_4[0] ^ term_vector_4[1] ^ term_vector_4[2];
    partial_carry = ((term_vector_4[0] & term_vector_4[1]) | (term_vector_4[0] & term_vector_4[2])
                   | (term_vector_4[1] & term_vector_4[2])) << 1;
    sum = (partial_sum + partial_carry + WINDOW'(correction_4)) ^ {WINDOW{invert_4}};
  end

  // stage 5: window sum
  logic [WINDOW-1:0]  sum_5;
  logic               sticky_5;
  logic [8:0]         exponent_max_5;
  logic [23:0]        lone_kept_5;
  logic               lone_guard_5, lone_sticky_5, lone_sign_5;
  logic signed [11:0] lone_biased_5;
  logic [1:0]         special_kind_5;
  logic               special_sign_5;

  always_ff @(posedge clk) begin
    sum_5 <= sum;
    sticky_5 <= sticky_4;
    exponent_max_5 <= exponent_max_4;
    lone_kept_5 <= lone_kept_4;
    lone_guard_5 <= lone_guard_4;
    lone_sticky_5 <= lone_sticky_4;
    lone_sign_5 <= lone_sign_4;
    lone_biased_5 <= lone_biased_4;
    special_kind_5 <= special_kind_4;
    special_sign_5 <= special_sign_4;
  end

  // leading sign change and coarse normalize
  // a negative sum is normalized as its ones' complement, whose leading one is where the sum first
  // differs from its sign bit. The missing one is added while rounding.
  logic [MAGNITUDE-1:0]   sign_change;
  logic [COUNT_WIDTH-1:0] leading_zeros, trailing_zeros;
  logic [WINDOW-1:0]      coarse_shifted;
  logic                   upper_flat, window_zero, window_empty, below_nonzero;

  always_comb begin
    sign_change = sum_5[WINDOW-1:1] ^ sum_5[MAGNITUDE-1:0];
    leading_zeros = COUNT_WIDTH'(zero_count({sign_change, 1'b1, (256 - MAGNITUDE - 1)'(0)}, 1'b1));
    trailing_zeros = COUNT_WIDTH'(zero_count({(256 - WINDOW - 1)'(0), 1'b1, sum_5}, 1'b0));
    coarse_shifted = sum_5 << {leading_zeros[COUNT_WIDTH-1:4], 4'b0};
    upper_flat = sign_change[MAGNITUDE-1:1] == '0;
    window_zero = upper_flat && !sum_5[WINDOW-1] && !sum_5[0];
    window_empty = upper_flat && sticky_5;
    below_nonzero = 9'(trailing_zeros) + 9'(leading_zeros) <= 9'(MAGNITUDE - 26);
  end

  // exponent before rounding, with its range flags
  // the round can raise the exponent by one, so the checks at 255 and at 0 are split into a
  // compare here and a look at the round carry in the last stage.
  logic signed [11:0] biased;
  logic               biased_over, biased_top, biased_under, biased_bottom;

  always_comb begin
    biased = window_empty ? lone_biased_5
                          : $signed({3'b0, exponent_max_5}) - $signed({4'b0, leading_zeros}) - 12'sd124;
    biased_over = biased >= 12'sd255;
    biased_top = biased == 12'sd254;
    biased_under = biased < 12'sd0;
    biased_bottom = biased == 12'sd0;
  end

  // stage 6: normalize counts
  logic [COARSE-1:0]  coarse_6;
  logic [3:0]         fine_shift_6;
  logic               sum_negative_6, window_zero_6, window_empty_6, below_nonzero_6;
  logic [7:0]         biased_6;
  logic               biased_over_6, biased_top_6, biased_under_6, biased_bottom_6;
  logic [23:0]        lone_kept_6;
  logic               lone_guard_6, lone_sticky_6, lone_sign_6;
  logic [1:0]         special_kind_6;
  logic               special_sign_6;

  always_ff @(posedge clk) begin
    coarse_6 <= coarse_shifted[MAGNITUDE-1 -: COARSE];
    fine_shift_6 <= leading_zeros[3:0];
    sum_negative_6 <= sum_5[WINDOW-1];
    window_zero_6 <= window_zero;
    window_empty_6 <= window_empty;
    below_nonzero_6 <= below_nonzero;
    biased_6 <= biased[7:0];
    biased_over_6 <= biased_over;
    biased_top_6 <= biased_top;
    biased_under_6 <= biased_under;
    biased_bottom_6 <= biased_bottom;
    lone_kept_6 <= lone_kept_5;
    lone_guard_6 <= lone_guard_5;
    lone_sticky_6 <= lone_sticky_5;
    lone_sign_6 <= lone_sign_5;
    special_kind_6 <= special_kind_5;
    special_sign_6 <= special_sign_5;
  end

  // fine normalize, round and pack
  logic [COARSE-1:0] fine_shifted;
  logic [24:0]       top;
  logic              increment, sign, overflow, underflow;
  logic [23:0]       kept;
  logic [24:0]       rounded;
  logic [7:0]        exponent_field;
  logic [31:0]       packed_result;

  always_comb begin
    fine_shifted = coarse_6 << fine_shift_6;
    top = fine_shifted[COARSE-1 -: 25] ^ {25{sum_negative_6}};
    if (window_empty_6) begin
      kept = lone_kept_6;
      increment = lone_guard_6 & (lone_sticky_6 | lone_kept_6[0]);
      sign = lone_sign_6;
    end else begin
      kept = top[24:1];
      increment = sum_negative_6 ? top[0] | (!below_nonzero_6 & top[1]) : top[0] & (below_nonzero_6 | top[1]);
      sign = sum_negative_6;
    end
    rounded = {1'b0, kept} + {24'b0, increment};
    overflow = biased_over_6 || (biased_top_6 && rounded[24]);
    underflow = biased_under_6 || (biased_bottom_6 && !rounded[24]);
    exponent_field = biased_6 + 8'(rounded[24]);
    case (special_kind_6)
      NOT_A_NUMBER: packed_result = mvi_pkg::CANONICAL_NAN;
      INFINITY:     packed_result = {special_sign_6, 8'hFF, 23'b0};
      ZERO:         packed_result = {special_sign_6, 31'b0};
      default: begin
        if (window_zero_6)  packed_result = '0;
        else if (overflow)  packed_result = {sign, 8'hFF, 23'b0};
        else if (underflow) packed_result = {sign, 31'b0};
        else                packed_result = {sign, exponent_field, rounded[22:0]};
      end
    endcase
  end

  // stage 7: result
  always_ff @(posedge clk) result <= packed_result;

endmodule
