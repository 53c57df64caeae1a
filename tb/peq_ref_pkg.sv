// Testbench reference arithmetic

package peq_ref_pkg;

  import peq_pkg::*;

  localparam int SET_ROWS = (SET_WORDS + 7) / 8;
  localparam int KEPT_BEATS = BLOCK_PAIRS - DROP_BEATS;

  // Stimulus random numbers

  // Hash a key into 64 bits, so that a block's data does not depend on the order of generation
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  longint unsigned rng_state = 64'd1;

  function automatic int unsigned rand32();
    rng_state = mix64(rng_state);
    return rng_state[31:0];
  endfunction

  // Draw an integer in [low, high]
  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Rounding and saturation

  function automatic int rnd(int value, int shift);
    if (shift == 0)
      return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int sat(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    value = value & ((1 << bits) - 1);
    if (value >= (1 << (bits - 1)))
      value -= (1 << bits);
    return value;
  endfunction

  // One block of four lanes

  class block_data;
    logic [PAIR_BITS-1:0] pairs [LANES][BLOCK_PAIRS];

    function int sample(int lane, int index);
      logic [PAIR_BITS-1:0] pair;
      pair = pairs[lane][index / 2];
      if (index % 2 == 0)
        return sign_extend(int'(pair[SAMPLE_BITS-1:0]), SAMPLE_BITS);
      return sign_extend(int'(pair[PAIR_BITS-1:SAMPLE_BITS]), SAMPLE_BITS);
    endfunction

    // Fill every pair from a hash of the block's key
    function void fill_random(longint unsigned key);
      longint unsigned value;
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < BLOCK_PAIRS; pair++) begin
          value = mix64(key ^ (longint'(lane) << 40) ^ (longint'(pair) << 48));
          pairs[lane][pair] = value[PAIR_BITS-1:0];
          // Push about one sample in eight to the range ends
          if (value[20:18] == 3'd0)
            pairs[lane][pair][SAMPLE_BITS-1:0] = value[21] ? 6'h1F : 6'h20;
          if (value[24:22] == 3'd0)
            pairs[lane][pair][PAIR_BITS-1:SAMPLE_BITS] = value[25] ? 6'h1F : 6'h20;
        end
    endfunction
  endclass

  // One kernel set

  class kernel_set;
    string name;
    int weight [LANES][KERNELS][TAPS];
    // gxx_re, gxx_im, gxy_re, gxy_im, gyx_re, gyx_im, gyy_re, gyy_im
    int layer_two [8];
    int act_shift;
    int requant_shift;
    int out_shift;

    function new(string name = "zero");
      this.name = name;
      foreach (weight[lane, kernel, tap])
        weight[lane][kernel][tap] = 0;
      foreach (layer_two[index])
        layer_two[index] = 0;
      act_shift = 0;
      requant_shift = 0;
      out_shift = 0;
    endfunction

    function logic [31:0] word(int index);
      logic [31:0] value;
      int lane_byte;
      value = '0;
      if (index < LANES * TAPS) begin
        for (int b = 0; b < 4; b++) begin
          lane_byte = 4 * (index % TAPS) + b;
          value[8*b +: 8] = 8'(weight[index / TAPS][lane_byte / TAPS][lane_byte % TAPS]);
        end
      end else if (index == LANES * TAPS || index == LANES * TAPS + 1) begin
        for (int b = 0; b < 4; b++)
          value[8*b +: 8] = 8'(layer_two[4 * (index - LANES * TAPS) + b]);
      end else if (index == LANES * TAPS + 2) begin
        value[2:0] = 3'(act_shift);
        value[5:3] = 3'(requant_shift);
        value[9:6] = 4'(out_shift);
      end
      return value;
    endfunction

    // Set the fields from set words 0 to SET_WORDS-1
    function void from_word(int index, logic [31:0] value);
      int lane_byte;
      if (index < LANES * TAPS) begin
        for (int b = 0; b < 4; b++) begin
          lane_byte = 4 * (index % TAPS) + b;
          weight[index / TAPS][lane_byte / TAPS][lane_byte % TAPS] = sign_extend(int'(value[8*b +: 8]), 8);
        end
      end else if (index == LANES * TAPS || index == LANES * TAPS + 1) begin
        for (int b = 0; b < 4; b++)
          layer_two[4 * (index - LANES * TAPS) + b] = sign_extend(int'(value[8*b +: 8]), 8);
      end else if (index == LANES * TAPS + 2) begin
        act_shift = int'(value[2:0]);
        requant_shift = int'(value[5:3]);
        out_shift = int'(value[9:6]);
      end
    endfunction

    function bit same_as(kernel_set other);
      for (int index = 0; index < SET_WORDS; index++)
        if (word(index) != other.word(index))
          return 0;
      return 1;
    endfunction

    function bit is_zero();
      for (int index = 0; index < SET_WORDS; index++)
        if (word(index) != 0)
          return 0;
      return 1;
    endfunction

    // Random weights and layer two, with shifts that keep most outputs inside 10 bits
    function void fill_random();
      foreach (weight[lane, kernel, tap])
        weight[lane][kernel][tap] = rand_range(-128, 127);
      foreach (layer_two[index])
        layer_two[index] = rand_range(-128, 127);
      act_shift = rand_range(1, 7);
      requant_shift = rand_range(2, 4);
      out_shift = rand_range(7, 9);
    endfunction

    // Fold the four complex responses into the lanes' real kernels
    function void from_complex(int hxx [TAPS][2], int hxy [TAPS][2], int hyx [TAPS][2], int hyy [TAPS][2]);
      for (int tap = 0; tap < TAPS; tap++) begin
        weight[0][0][tap] = hxx[tap][0];
        weight[0][1][tap] = hxx[tap][1];
        weight[0][2][tap] = hyx[tap][0];
        weight[0][3][tap] = hyx[tap][1];
        weight[1][0][tap] = -hxx[tap][1];
        weight[1][1][tap] = hxx[tap][0];
        weight[1][2][tap] = -hyx[tap][1];
        weight[1][3][tap] = hyx[tap][0];
        weight[2][0][tap] = hxy[tap][0];
        weight[2][1][tap] = hxy[tap][1];
        weight[2][2][tap] = hyy[tap][0];
        weight[2][3][tap] = hyy[tap][1];
        weight[3][0][tap] = -hxy[tap][1];
        weight[3][1][tap] = hxy[tap][0];
        weight[3][2][tap] = -hyy[tap][1];
        weight[3][3][tap] = hyy[tap][0];
      end
    endfunction

    // Layer two as the identity times gain
    function void identity_layer_two(int gain);
      foreach (layer_two[index])
        layer_two[index] = 0;
      layer_two[0] = gain;
      layer_two[6] = gain;
    endfunction

    // Requantized activation q_k of one sample with the lanes in lanes_on
    function int activation_level(block_data block, logic [LANES-1:0] lanes_on, int sample_index, int kernel);
      int lane_sum;
      int four_lane_sum;

      // Layer one, leaky ReLU and requantization
      four_lane_sum = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes_on[lane])
          continue;
        lane_sum = 0;
        for (int tap = 0; tap < TAPS; tap++)
          if (sample_index - tap >= 0)
            lane_sum += weight[lane][kernel][tap] * block.sample(lane, sample_index - tap);
        four_lane_sum += rnd(lane_sum, 2);
      end
      if (four_lane_sum < 0)
        four_lane_sum = four_lane_sum >>> act_shift;
      return sat(rnd(four_lane_sum, requant_shift), ACT_BITS);
    endfunction

    // Reference output of one beat (samples 2p and 2p+1) with the lanes in lanes_on
    function logic [BEAT_BITS-1:0] beat(block_data block, logic [LANES-1:0] lanes_on, int index);
      logic [BEAT_BITS-1:0] result;
      int activation [KERNELS];
      int sums [4];
      result = '0;
      for (int half = 0; half < 2; half++) begin
        for (int kernel = 0; kernel < KERNELS; kernel++)
          activation[kernel] = activation_level(block, lanes_on, 2 * index + half, kernel);

        // Layer two and output
        sums[0] = layer_two[0] * activation[0] - layer_two[1] * activation[1]
                + layer_two[2] * activation[2] - layer_two[3] * activation[3];
        sums[1] = layer_two[0] * activation[1] + layer_two[1] * activation[0]
                + layer_two[2] * activation[3] + layer_two[3] * activation[2];
        sums[2] = layer_two[4] * activation[0] - layer_two[5] * activation[1]
                + layer_two[6] * activation[2] - layer_two[7] * activation[3];
        sums[3] = layer_two[4] * activation[1] + layer_two[5] * activation[0]
                + layer_two[6] * activation[3] + layer_two[7] * activation[2];
        for (int component = 0; component < 4; component++)
          result[40*half + 10*component +: 10] = 10'(sat(rnd(sums[component], out_shift), OUT_BITS));
      end
      return result;
    endfunction

    // CLIP bits that a sent beat sets: [3:0] an output at full scale, [7:4] an activation at full scale
    function logic [7:0] clip_bits(block_data block, logic [LANES-1:0] lanes_on, int index);
      logic [BEAT_BITS-1:0] outputs;
      logic [7:0] bits;
      int level;
      int output_value;
      outputs = beat(block, lanes_on, index);
      bits = '0;
      for (int half = 0; half < 2; half++)
        for (int component = 0; component < KERNELS; component++) begin
          output_value = sign_extend(int'(outputs[40*half + 10*component +: 10]), OUT_BITS);
          if (output_value == (1 << (OUT_BITS - 1)) - 1 || output_value == -(1 << (OUT_BITS - 1)))
            bits[component] = 1'b1;
          level = activation_level(block, lanes_on, 2 * index + half, component);
          if (level == (1 << (ACT_BITS - 1)) - 1 || level == -(1 << (ACT_BITS - 1)))
            bits[4 + component] = 1'b1;
        end
      return bits;
    endfunction
  endclass

  // TRIGGER_MISSED of the history ring

  // The bench knows FROZEN only from register reads. An event seen before a read shows the ring frozen may have
  // come before or after the freeze edge, so it leaves the flag open until a clear or a read of FROZEN as 0.
  class trigger_missed_model;
    bit value;
    bit known;
    bit frozen;
    int open_events;

    function new();
      clear();
    endfunction

    // Core reset, or a RELEASE answered OKAY
    function void clear();
      value = 1'b0;
      known = 1'b1;
      frozen = 1'b0;
      open_events = 0;
    endfunction

    // A rising edge of fec_trigger outside core reset
    function void trigger_event();
      if (frozen)
        value = 1'b1;
      else
        open_events++;
    endfunction

    // FROZEN as a read of STATUS or HISTORY_CONTROL returned it
    function void frozen_read(bit frozen_now);
      if (!frozen_now) begin
        value = 1'b0;
        known = 1'b1;
        frozen = 1'b0;
        open_events = 0;
      end else if (!frozen) begin
        frozen = 1'b1;
        known = open_events == 0;
        open_events = 0;
      end
    endfunction
  endclass

endpackage
