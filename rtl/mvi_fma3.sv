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

  localparam int BOOTH_ROWS [6] = '{13, 9, 6, 4, 3, 2};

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

  if (LATENCY != 6) begin : latency_check
    $error("mvi_fma3 is built for FMA_LATENCY = 6");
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

  // stage 1
  logic [4:0][31:0] operand_1;

  always_ff @(posedge clk) operand_1 <= {d2, j, d1, i, base};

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

  // exponent order and window placement
  logic [8:0]      exponent_max;
  logic [2:0][8:0] distance;
  logic [2:0]      close, near, far;
  logic            two_close;

  always_comb begin
    if (term_exponent[0] >= term_exponent[1] && term_exponent[0] >= term_exponent[2])
      exponent_max = term_exponent[0];
    else if (term_exponent[1] >= term_exponent[2])
      exponent_max = term_exponent[1];
    else
      exponent_max = term_exponent[2];
    for (int k = 0; k < 3; k++) begin
      distance[k] = exponent_max - term_exponent[k];
      close[k] = term_real[k] && distance[k] <= 9'(MIDDLE_REACH);
    end
    two_close = (close[0] & close[1]) | (close[0] & close[2]) | (close[1] & close[2]);
    for (int k = 0; k < 3; k++) begin
      near[k] = close[k] || (term_real[k] && two_close && distance[k] <= 9'(LOW_REACH));
      far[k] = term_real[k] && !near[k];
    end
  end

  // of the two terms that can fall below the window, a is the base or i*d1 and b is i*d1 or j*d2.
  logic              a_is_product, b_is_second;
  logic              far_a, far_b, sign_a, sign_b;
  logic signed [9:0] pair_difference;
  logic [8:0]        lone_exponent;

  always_comb begin
    a_is_product = !far[0];
    b_is_second = far[2];
    far_a = a_is_product ? far[1] : far[0];
    far_b = b_is_second ? far[2] : far[1];
    sign_a = a_is_product ? term_sign[1] : term_sign[0];
    sign_b = b_is_second ? term_sign[2] : term_sign[1];
    pair_difference = $signed({1'b0, a_is_product ? term_exponent[1] : term_exponent[0]})
                    - $signed({1'b0, b_is_second ? term_exponent[2] : term_exponent[1]});
    lone_exponent = far[0] ? term_exponent[0] : far[1] ? term_exponent[1] : term_exponent[2];
  end

  // radix-4 booth multipliers
  logic [1:0][47:0] product_sum, product_carry;

  for (genvar product = 0; product < 2; product++) begin : multiplier
    logic [23:0] multiplicand, multiplier_bits;
    logic [26:0] recoded;

    assign multiplicand = operand_mantissa[2*product+1];
    assign multiplier_bits = operand_mantissa[2*product+2];
    assign recoded = {2'b00, multiplier_bits, 1'b0};

    for (genvar layer = 0; layer < 6; layer++) begin : reduction
      logic [47:0] row [BOOTH_ROWS[layer]];
      if (layer == 0) begin : booth
        logic [12:0] negative;
        for (genvar r = 0; r < 13; r++) begin : digits
          logic [2:0]  digit;
          logic        one, two;
          logic [24:0] chosen, signed_bits;
          logic [49:0] placed;
          assign digit = recoded[2*r+2:2*r];
          assign negative[r] = digit[2] & ~(digit[1] & digit[0]);
          assign one = digit[1] ^ digit[0];
          assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
          assign chosen = one ? {1'b0, multiplicand} : two ? {multiplicand, 1'b0} : '0;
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
    assign product_sum[product] = reduction[5].row[0];
    assign product_carry[product] = reduction[5].row[1];
  end

  // stage 2
  logic [1:0][47:0] product_sum_2, product_carry_2;
  logic [23:0]      base_mantissa_2;
  logic [2:0]       near_2, sign_2;
  logic [2:0][6:0]  shift_2;
  logic [8:0]       exponent_max_2, lone_exponent_2;
  logic             a_is_product_2, b_is_second_2, far_a_2, far_b_2, sign_a_2, sign_b_2;
  logic             a_ahead_2, b_ahead_2, a_raised_2, b_raised_2;
  logic [1:0]       special_kind_2;
  logic             special_sign_2;

  always_ff @(posedge clk) begin
    product_sum_2 <= product_sum;
    product_carry_2 <= product_carry;
    base_mantissa_2 <= operand_mantissa[0];
    near_2 <= near;
    sign_2 <= term_sign;
    for (int k = 0; k < 3; k++) shift_2[k] <= distance[k][6:0];
    exponent_max_2 <= exponent_max;
    lone_exponent_2 <= lone_exponent;
    a_is_product_2 <= a_is_product;
    b_is_second_2 <= b_is_second;
    far_a_2 <= far_a;
    far_b_2 <= far_b;
    sign_a_2 <= sign_a;
    sign_b_2 <= sign_b;
    a_ahead_2 <= pair_difference >= 2;
    b_ahead_2 <= pair_difference <= -2;
    a_raised_2 <= pair_difference == 1;
    b_raised_2 <= pair_difference == -1;
    special_kind_2 <= special_kind;
    special_sign_2 <= special_sign;
  end

  // product add and alignment
  logic [2:0][47:0]       magnitude;
  logic [2:0][WINDOW-1:0] term_vector;
  logic [2:0]             negative;

  always_comb begin
    magnitude[0] = {base_mantissa_2, 24'b0};
    magnitude[1] = product_sum_2[0] + product_carry_2[0];
    magnitude[2] = product_sum_2[1] + product_carry_2[1];
    for (int k = 0; k < 3; k++) begin
      negative[k] = near_2[k] & sign_2[k];
      term_vector[k] = near_2[k] ? {3'b0, magnitude[k], (LOW_REACH + 1)'(0)} >> shift_2[k] : '0;
      term_vector[k] = term_vector[k] ^ {WINDOW{negative[k]}};
    end
  end

  // sign of the far terms
  logic [47:0] pair_a, pair_b;
  logic [48:0] pair_a_aligned, pair_b_aligned;
  logic        a_larger, b_larger;
  logic        sticky, sticky_negative;

  always_comb begin
    pair_a = a_is_product_2 ? magnitude[1] : magnitude[0];
    pair_b = b_is_second_2 ? magnitude[2] : magnitude[1];
    pair_a_aligned = a_raised_2 ? {pair_a, 1'b0} : {1'b0, pair_a};
    pair_b_aligned = b_raised_2 ? {pair_b, 1'b0} : {1'b0, pair_b};
    a_larger = a_ahead_2 || (!b_ahead_2 && pair_a_aligned > pair_b_aligned);
    b_larger = b_ahead_2 || (!a_ahead_2 && pair_b_aligned > pair_a_aligned);
    if (far_a_2 && far_b_2) begin
      sticky = sign_a_2 == sign_b_2 || a_larger || b_larger;
      sticky_negative = sign_a_2 == sign_b_2 || a_larger ? sign_a_2 : sign_b_2;
    end else begin
      sticky = far_a_2 || far_b_2;
      sticky_negative = far_a_2 ? sign_a_2 : sign_b_2;
    end
  end

  // a lone far term, for when the window sums to zero
  logic [47:0]        lone_magnitude;
  logic [23:0]        lone_kept;
  logic               lone_guard, lone_sticky, lone_sign;
  logic signed [11:0] lone_biased;

  always_comb begin
    lone_magnitude = far_a_2 ? pair_a : pair_b;
    lone_sign = far_a_2 ? sign_a_2 : sign_b_2;
    if (lone_magnitude[47]) begin
      lone_kept = lone_magnitude[47:24];
      lone_guard = lone_magnitude[23];
      lone_sticky = |lone_magnitude[22:0];
    end else begin
      lone_kept = lone_magnitude[46:23];
      lone_guard = lone_magnitude[22];
      lone_sticky = |lone_magnitude[21:0];
    end
    lone_biased = $signed({3'b0, lone_exponent_2}) - 12'sd127 + $signed({11'b0, lone_magnitude[47]});
  end

  // stage 3
  logic [2:0][WINDOW-1:0] term_vector_3;
  logic [2:0]             negative_3;
  logic                   sticky_3, sticky_negative_3;
  logic [8:0]             exponent_max_3;
  logic [23:0]            lone_kept_3;
  logic                   lone_guard_3, lone_sticky_3, lone_sign_3;
  logic signed [11:0]     lone_biased_3;
  logic [1:0]             special_kind_3;
  logic                   special_sign_3;

  always_ff @(posedge clk) begin
    term_vector_3 <= term_vector;
    negative_3 <= negative;
    sticky_3 <= sticky;
    sticky_negative_3 <= sticky_negative;
    exponent_max_3 <= exponent_max_2;
    lone_kept_3 <= lone_kept;
    lone_guard_3 <= lone_guard;
    lone_sticky_3 <= lone_sticky;
    lone_sign_3 <= lone_sign;
    lone_biased_3 <= lone_biased;
    special_kind_3 <= special_kind_2;
    special_sign_3 <= special_sign_2;
  end

  // three-term add
  // negative terms arrive as ones' complements. The correction adds their missing ones and the
  // sign of the far terms at bit 0.
  logic [3:0]        correction;
  logic [WINDOW-1:0] partial_sum, partial_carry, correction_row, total_sum, total_carry, sum;

  always_comb begin
    correction = 4'(negative_3[0]) + 4'(negative_3[1]) + 4'(negative_3[2])
               + (sticky_3 ? (sticky_negative_3 ? 4'hF : 4'h1) : 4'h0);
    correction_row = WINDOW'($signed(correction));
    partial_sum = term_vector_3[0] ^ term_vector_3[1] ^ term_vector_3[2];
    partial_carry = ((term_vector_3[0] & term_vector_3[1]) | (term_vector_3[0] & term_vector_3[2])
                   | (term_vector_3[1] & term_vector_3[2])) << 1;
    total_sum = partial_sum ^ partial_carry ^ correction_row;
    total_carry = ((partial_sum & partial_carry) | (partial_sum & correction_row)
                 | (partial_carry & correction_row)) << 1;
    sum = total_sum + total_carry;
  end

  // stage 4
  logic [WINDOW-1:0] sum_4;
  logic              sticky_4;
  logic [8:0]        exponent_max_4;
  logic [23:0]       lone_kept_4;
  logic              lone_guard_4, lone_sticky_4, lone_sign_4;
  logic signed [11:0] lone_biased_4;
  logic [1:0]        special_kind_4;
  logic              special_sign_4;

  always_ff @(posedge clk) begin
    sum_4 <= sum;
    sticky_4 <= sticky_3;
    exponent_max_4 <= exponent_max_3;
    lone_kept_4 <= lone_kept_3;
    lone_guard_4 <= lone_guard_3;
    lone_sticky_4 <= lone_sticky_3;
    lone_sign_4 <= lone_sign_3;
    lone_biased_4 <= lone_biased_3;
    special_kind_4 <= special_kind_3;
    special_sign_4 <= special_sign_3;
  end

  // leading sign change and coarse normalize
  // a negative sum is normalized as its ones' complement, whose leading one is where the sum first
  // differs from its sign bit. The missing one is added while rounding.
  logic [MAGNITUDE-1:0]   sign_change;
  logic [COUNT_WIDTH-1:0] leading_zeros, trailing_zeros;
  logic [WINDOW-1:0]      coarse_shifted;
  logic                   upper_flat, window_zero, window_empty;

  always_comb begin
    sign_change = sum_4[WINDOW-1:1] ^ sum_4[MAGNITUDE-1:0];
    leading_zeros = COUNT_WIDTH'(zero_count({sign_change, 1'b1, (256 - MAGNITUDE - 1)'(0)}, 1'b1));
    trailing_zeros = COUNT_WIDTH'(zero_count({(256 - WINDOW - 1)'(0), 1'b1, sum_4}, 1'b0));
    coarse_shifted = sum_4 << {leading_zeros[COUNT_WIDTH-1:4], 4'b0};
    upper_flat = sign_change[MAGNITUDE-1:1] == '0;
    window_zero = upper_flat && !sum_4[WINDOW-1] && !sum_4[0];
    window_empty = upper_flat && sticky_4;
  end

  // stage 5
  logic [COARSE-1:0]      coarse_5;
  logic [COUNT_WIDTH-1:0] leading_zeros_5, trailing_zeros_5;
  logic                   sum_negative_5, window_zero_5, window_empty_5;
  logic [8:0]             exponent_max_5;
  logic [23:0]            lone_kept_5;
  logic                   lone_guard_5, lone_sticky_5, lone_sign_5;
  logic signed [11:0]     lone_biased_5;
  logic [1:0]             special_kind_5;
  logic                   special_sign_5;

  always_ff @(posedge clk) begin
    coarse_5 <= coarse_shifted[MAGNITUDE-1 -: COARSE];
    leading_zeros_5 <= leading_zeros;
    trailing_zeros_5 <= trailing_zeros;
    sum_negative_5 <= sum_4[WINDOW-1];
    window_zero_5 <= window_zero;
    window_empty_5 <= window_empty;
    exponent_max_5 <= exponent_max_4;
    lone_kept_5 <= lone_kept_4;
    lone_guard_5 <= lone_guard_4;
    lone_sticky_5 <= lone_sticky_4;
    lone_sign_5 <= lone_sign_4;
    lone_biased_5 <= lone_biased_4;
    special_kind_5 <= special_kind_4;
    special_sign_5 <= special_sign_4;
  end

  // fine normalize, round and pack
  logic [COARSE-1:0]  fine_shifted;
  logic [24:0]        top;
  logic               below_nonzero, increment, sign;
  logic [23:0]        kept;
  logic signed [11:0] biased, rounded_biased;
  logic [24:0]        rounded;
  logic [31:0]        packed_result;

  always_comb begin
    fine_shifted = coarse_5 << leading_zeros_5[3:0];
    top = fine_shifted[COARSE-1 -: 25] ^ {25{sum_negative_5}};
    below_nonzero = 9'(trailing_zeros_5) + 9'(leading_zeros_5) <= 9'(MAGNITUDE - 26);
    if (window_empty_5) begin
      kept = lone_kept_5;
      increment = lone_guard_5 & (lone_sticky_5 | lone_kept_5[0]);
      sign = lone_sign_5;
      biased = lone_biased_5;
    end else begin
      kept = top[24:1];
      increment = sum_negative_5 ? top[0] | (!below_nonzero & top[1]) : top[0] & (below_nonzero | top[1]);
      sign = sum_negative_5;
      biased = $signed({3'b0, exponent_max_5}) - $signed({4'b0, leading_zeros_5}) - 12'sd124;
    end
    rounded = {1'b0, kept} + {24'b0, increment};
    rounded_biased = biased + $signed({11'b0, rounded[24]});
    case (special_kind_5)
      NOT_A_NUMBER: packed_result = mvi_pkg::CANONICAL_NAN;
      INFINITY:     packed_result = {special_sign_5, 8'hFF, 23'b0};
      ZERO:         packed_result = {special_sign_5, 31'b0};
      default: begin
        if (window_zero_5)                   packed_result = '0;
        else if (rounded_biased >= 12'sd255) packed_result = {sign, 8'hFF, 23'b0};
        else if (rounded_biased <= 12'sd0)   packed_result = {sign, 31'b0};
        else                                 packed_result = {sign, rounded_biased[7:0], rounded[22:0]};
      end
    endcase
  end

  // stage 6
  always_ff @(posedge clk) result <= packed_result;

endmodule
