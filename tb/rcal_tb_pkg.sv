// Stimulus and scoreboard of the testbenches
package rcal_tb_pkg;
  import rcal_model_pkg::*;

  // The bench keeps its own generator so that a run's stimulus depends only on
  // its seed, and not on the simulator or on how it fills a random start.
  longint unsigned random_state;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    longint unsigned x = random_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state = x;
    return int'((x * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // uniform in low to high, both included
  function automatic int random_range(int low, int high);
    longint unsigned span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random_word()) % span);
  endfunction

  function automatic real random_real();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic real random_uniform(real low, real high);
    return low + (high - low) * random_real();
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  localparam real PI = 3.14159265358979323846;

  // Loopback model of one group: h(t,r) = T(t) R(r) H(t,r) x full_scale,
  // stored as h(t,r) / 2^e(t) in 16-bit I and Q. H is reciprocal, so only
  // its upper triangle is used.
  typedef struct {
    real tx_re [CHAINS];
    real tx_im [CHAINS];
    real rx_re [CHAINS];
    real rx_im [CHAINS];
    real path_re [CHAINS][CHAINS];
    real path_im [CHAINS][CHAINS];
    int exponent [CHAINS];
    real full_scale;
    real noise;
  } channel_t;

  function automatic int to_fix16(real value);
    int rounded;
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    rounded = int'(value);
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return rounded;
  endfunction

  function automatic group_words_t channel_group(channel_t channel);
    group_words_t group = '0;
    for (int t = 0; t < CHAINS; t++) begin
      real divisor = real'(longint'(1) << channel.exponent[t]);
      for (int r = 0; r < CHAINS; r++) begin
        if (r != t) begin
          int low = (t < r) ? t : r;
          int high = (t < r) ? r : t;
          real tr_re = channel.tx_re[t]*channel.rx_re[r] - channel.tx_im[t]*channel.rx_im[r];
          real tr_im = channel.tx_re[t]*channel.rx_im[r] + channel.tx_im[t]*channel.rx_re[r];
          real value_re = tr_re*channel.path_re[low][high] - tr_im*channel.path_im[low][high];
          real value_im = tr_re*channel.path_im[low][high] + tr_im*channel.path_re[low][high];
          int part_i = to_fix16(value_re*channel.full_scale/divisor + channel.noise*random_uniform(-1.0, 1.0));
          int part_q = to_fix16(value_im*channel.full_scale/divisor + channel.noise*random_uniform(-1.0, 1.0));
          group = set_slot(group, t, slot_of_receiver(t, r), {part_q[15:0], part_i[15:0]});
        end
      end
      // bits 31:4 of the exponent slot are stored but not used, so fill them
      group = set_slot(group, t, 7, {random_word() & 32'hffff_fff0} | 32'(channel.exponent[t] & 15));
    end
    return group;
  endfunction

  function automatic void set_polar(ref real re, ref real im, input real magnitude, input real angle);
    re = magnitude * $cos(angle);
    im = magnitude * $sin(angle);
  endfunction

  // Unit gains over a random reciprocal path of magnitude 0.4 to 1
  function automatic channel_t flat_channel(real full_scale);
    channel_t channel;
    for (int t = 0; t < CHAINS; t++) begin
      channel.tx_re[t] = 1.0;
      channel.tx_im[t] = 0.0;
      channel.rx_re[t] = 1.0;
      channel.rx_im[t] = 0.0;
      channel.exponent[t] = 0;
      for (int r = 0; r < CHAINS; r++) begin
        set_polar(channel.path_re[t][r], channel.path_im[t][r], random_uniform(0.4, 1.0),
                  random_uniform(-PI, PI));
      end
    end
    channel.full_scale = full_scale;
    channel.noise = 0.0;
    return channel;
  endfunction

  // Random gains on every chain, with each chain's exponent following its
  // transmit level as an automatic gain control would set it
  function automatic channel_t random_channel(int exponent_low, int exponent_high, real noise);
    channel_t channel = flat_channel(9000.0);
    for (int t = 0; t < CHAINS; t++) begin
      channel.exponent[t] = random_range(exponent_low, exponent_high);
      set_polar(channel.tx_re[t], channel.tx_im[t],
                random_uniform(0.6, 1.4) * real'(longint'(1) << channel.exponent[t]), random_uniform(-PI, PI));
      set_polar(channel.rx_re[t], channel.rx_im[t], random_uniform(0.5, 1.5), random_uniform(-PI, PI));
    end
    channel.noise = noise;
    return channel;
  endfunction

  // Coefficient that the calibration should reach for chain i:
  // (T(i)/R(i)) / (T(ref)/R(ref)), as real and imaginary parts
  function automatic void true_ratio(channel_t channel, int chain, int ref_chain, ref real re, ref real im);
    real a_re, a_im, b_re, b_im, den;
    // T(i)/R(i)
    den = channel.rx_re[chain]**2 + channel.rx_im[chain]**2;
    a_re = (channel.tx_re[chain]*channel.rx_re[chain] + channel.tx_im[chain]*channel.rx_im[chain]) / den;
    a_im = (channel.tx_im[chain]*channel.rx_re[chain] - channel.tx_re[chain]*channel.rx_im[chain]) / den;
    // T(ref)/R(ref)
    den = channel.rx_re[ref_chain]**2 + channel.rx_im[ref_chain]**2;
    b_re = (channel.tx_re[ref_chain]*channel.rx_re[ref_chain] + channel.tx_im[ref_chain]*channel.rx_im[ref_chain]) / den;
    b_im = (channel.tx_im[ref_chain]*channel.rx_re[ref_chain] - channel.tx_re[ref_chain]*channel.rx_im[ref_chain]) / den;
    den = b_re**2 + b_im**2;
    re = (a_re*b_re + a_im*b_im) / den;
    im = (a_im*b_re - a_re*b_im) / den;
  endfunction

  // Vector error of a stored coefficient (Q3.13) against the true ratio, relative to the ratio
  function automatic real ratio_error(channel_t channel, int chain, int ref_chain, logic [31:0] stored);
    real want_re, want_im;
    real seen_re = real'($signed(stored[15:0])) / 8192.0;
    real seen_im = real'($signed(stored[31:16])) / 8192.0;
    true_ratio(channel, chain, ref_chain, want_re, want_im);
    return $sqrt((seen_re - want_re)**2 + (seen_im - want_im)**2) / $sqrt(want_re**2 + want_im**2);
  endfunction

  // Tolerances of the ratio check, a vector error relative to the ratio.
  // Over 300 draws the model was 1.05% off at worst with one imbalanced chain,
  // where a strong chain leaves the others' words small, and 0.26% with
  // imbalance on every chain.
  localparam real SINGLE_IMBALANCE_TOLERANCE = 0.02;
  localparam real GENERAL_IMBALANCE_TOLERANCE = 0.01;

  // Imbalance confined to one chain, as in the design review's case R1. Every
  // other chain has T(t) = R(t), with the level 2^e(t) on both, so its ratio
  // is 1.
  function automatic channel_t single_imbalance(int chain, real tx_gain, real tx_angle, real rx_gain,
                                                real rx_angle, int exponent_spread);
    channel_t channel = flat_channel(1.0);
    for (int t = 0; t < CHAINS; t++) begin
      real level = random_uniform(0.8, 1.2) * real'(longint'(1) << random_range(0, exponent_spread));
      real angle = random_uniform(-PI, PI);
      set_polar(channel.tx_re[t], channel.tx_im[t], level, angle);
      set_polar(channel.rx_re[t], channel.rx_im[t], level, angle);
      channel.exponent[t] = $clog2(int'(level + 0.5));
    end
    // scale T(chain) and R(chain) from their common value
    channel.tx_re[chain] *= tx_gain;
    channel.tx_im[chain] *= tx_gain;
    channel.rx_re[chain] *= rx_gain;
    channel.rx_im[chain] *= rx_gain;
    set_polar(channel.tx_re[chain], channel.tx_im[chain],
              $sqrt(channel.tx_re[chain]**2 + channel.tx_im[chain]**2),
              $atan2(channel.tx_im[chain], channel.tx_re[chain]) + tx_angle);
    set_polar(channel.rx_re[chain], channel.rx_im[chain],
              $sqrt(channel.rx_re[chain]**2 + channel.rx_im[chain]**2),
              $atan2(channel.rx_im[chain], channel.rx_re[chain]) + rx_angle);
    channel.full_scale = 20000.0 / (1.2 * 1.2 * real'(longint'(1) << exponent_spread) * (tx_gain > 1.0 ? tx_gain : 1.0)
                                    * (rx_gain > 1.0 ? rx_gain : 1.0));
    return channel;
  endfunction

  // Imbalance on every chain. Each chain's transmit and receive gains carry
  // the same level 2^e(t), which the exponent takes out of the stored words,
  // and differ from each other by up to a factor of two.
  function automatic channel_t imbalance_channel(int exponent_spread);
    channel_t channel = flat_channel(1.0);
    for (int t = 0; t < CHAINS; t++) begin
      real level;
      channel.exponent[t] = random_range(0, exponent_spread);
      level = real'(longint'(1) << channel.exponent[t]);
      set_polar(channel.tx_re[t], channel.tx_im[t], level * random_uniform(0.7, 1.4), random_uniform(-PI, PI));
      set_polar(channel.rx_re[t], channel.rx_im[t], level * random_uniform(0.7, 1.4), random_uniform(-PI, PI));
    end
    channel.full_scale = 30000.0 / (1.4 * 1.4 * real'(longint'(1) << exponent_spread));
    return channel;
  endfunction

  // Unstructured words: random I and Q up to 2^bits(t) and any exponents
  function automatic group_words_t random_words_group();
    group_words_t group = '0;
    for (int t = 0; t < CHAINS; t++) begin
      int bits = random_range(0, 15);
      for (int k = 0; k < SLOTS; k++) begin
        int part_i = random_range(-(1 << bits), (1 << bits) - 1);
        int part_q = random_range(-(1 << bits), (1 << bits) - 1);
        group = set_slot(group, t, k, {part_q[15:0], part_i[15:0]});
      end
      group = set_slot(group, t, 7, random_word());
    end
    return group;
  endfunction

  // Scoreboard of the top-level testbench
  //
  // It holds the soundings, what the bench knows of every memory word, the
  // coefficient sets that estimates may use, and the estimates inside the
  // block. Its checks return a message, empty when the check passed.

  localparam int MEMORIES = 20;
  localparam int FIRST_COEF_SELECT = 16;
  localparam int SOUNDINGS = 4;
  localparam int APPLY_LATENCY = 7;     // acceptance edge to transfer edge with cal_ready high
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  group;
    logic [2:0]  tx;
    logic [1:0]  beat;
  } beat_t;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  chain;
    logic [7:0]  group;
    logic        last;
  } estimate_t;

  typedef struct {
    estimate_t value;
    longint accept_cycle;
    int estimate;
    int generations [2];
    logic [31:0] expected [2];
  } pending_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic string response_name(logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    if (response === 2'bxx) return "no response";
    return $sformatf("%b", response);
  endfunction

  class rcal_scoreboard;

    // Reporting: a run stops after ten errors

    string test_name;
    int checks;
    int errors;
    string first_error;
    bit finishing;

    function void finish();
      if (finishing) return;
      finishing = 1;
      $display("%s: %0d checks, %0d errors", test_name, checks, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s", first_error);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      $display("[%0t] ERROR %s", $time, message);
      if (errors >= 10) finish();
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    function void report(string message);
      if (message != "") fail(message);
    endfunction

    function void check_response(string access, logic [11:0] address, logic [1:0] response, logic [1:0] expected);
      checks++;
      if (response !== expected) begin
        fail($sformatf("%s %h: %s, expected %s", access, address, response_name(response), response_name(expected)));
      end
    endfunction

    function void check_register(logic [11:0] address, logic [31:0] data, logic [31:0] mask, logic [31:0] expected,
                                 string what);
      checks++;
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
      end
    endfunction

    // Soundings

    group_words_t sounding [SOUNDINGS][MAX_GROUPS];
    channel_t channel [SOUNDINGS][MAX_GROUPS];

    function void make_random_sounding(int index, int count, int exponent_low, int exponent_high);
      for (int g = 0; g < count; g++) begin
        channel[index][g] = random_channel(exponent_low, exponent_high, 2.0);
        sounding[index][g] = channel_group(channel[index][g]);
      end
    endfunction

    function void set_channel(int index, int group, channel_t value);
      channel[index][group] = value;
      sounding[index][group] = channel_group(value);
    endfunction

    function logic [127:0] sounding_word(int index, int group, int bank);
      return bank_word(sounding[index][group], bank);
    endfunction

    function void patch_word(int index, int group, int bank, logic [127:0] word);
      sounding[index][group][128*bank +: 128] = word;
    endfunction

    // Measurement stream

    beat_t meas_queue [$];
    longint meas_accepted;
    longint words_ingested;
    logic [63:0] held_data [CHAINS][2];
    int held_group [CHAINS][2];
    bit held_valid [CHAINS][2];
    bit update_running;
    bit sounding_complete;

    function void push_beat(int index, int group, int tx, int beat);
      beat_t value;
      value.beat = 2'(beat);
      value.tx = 3'(tx);
      value.group = 8'(group);
      value.data = beat_data(sounding[index][group], tx, beat);
      meas_queue.push_back(value);
    endfunction

    // A group's 32 beats, the even beat of each word before its odd beat.
    // The chains come in a random order, and either each chain's beats are
    // sent together or the even beats of all chains come before their odd
    // beats. skip_bank leaves out one word.
    function void queue_group(int index, int group, int skip_bank = -1);
      int order [CHAINS];
      int first_half = random_range(0, 1);
      bit interleave = random_chance(50);
      for (int t = 0; t < CHAINS; t++) order[t] = t;
      for (int t = CHAINS - 1; t > 0; t--) begin
        int other = random_range(0, t);
        int swap = order[t];
        order[t] = order[other];
        order[other] = swap;
      end
      for (int h = 0; h < 2; h++) begin
        int half = h ^ first_half;
        if (interleave) begin
          for (int b = 0; b < 2; b++) begin
            for (int position = 0; position < CHAINS; position++) begin
              int t = order[(position + 3*b) % CHAINS];
              if (2*t + half != skip_bank) push_beat(index, group, t, 2*half + b);
            end
          end
        end
        else begin
          for (int position = 0; position < CHAINS; position++) begin
            int t = order[position];
            if (2*t + half != skip_bank) begin
              push_beat(index, group, t, 2*half);
              push_beat(index, group, t, 2*half + 1);
            end
          end
        end
      end
    endfunction

    // Pairing as the block does it: the odd beat completes the word only with
    // a held even beat of its chain, half and group, and is dropped otherwise.
    function void meas_accept(beat_t beat, longint now);
      int half = beat.beat[1];
      meas_accepted++;
      if (!beat.beat[0]) begin
        held_data[beat.tx][half] = beat.data;
        held_group[beat.tx][half] = beat.group;
        held_valid[beat.tx][half] = 1;
      end
      else if (held_valid[beat.tx][half] && held_group[beat.tx][half] == beat.group) begin
        ingest_word(2*beat.tx + half, beat.group, {beat.data, held_data[beat.tx][half]}, now);
      end
    endfunction

    // A word that a hold may delay is not known until the scenario says so.
    function void ingest_word(int bank, int address, logic [127:0] word, longint now);
      words_ingested++;
      readback_armed[bank][address] = 0;
      if (!update_running && !sounding_complete) learn(bank, address, word, now + 16);
      else mem_known[bank][address] = 0;
    endfunction

    // Memories
    //
    // mem_value holds a word that the bench knows, from a register write, an
    // ingest write that no hold can delay, or a completed update. A word is
    // compared on a register read once mem_settle has passed.

    logic [127:0] mem_value [MEMORIES][256];
    bit mem_known [MEMORIES][256];
    longint mem_settle [MEMORIES][256];
    int mem_compare_count;

    // Data Integrity Drills, Drill 4 (write-readback consistency): a register
    // write arms a record of its word. Any other write to that word (ingest or
    // the smoother) disarms it, which is the gap term of the drill's
    // antecedent, and the next register read of an armed word must return
    // exactly the word written.
    //
    // The memory wrapper carries no assertion of its own, so this is where
    // the measurement banks' write-readback is checked, on every indirect
    // read of both kinds of memory. The words that ingest writes are checked
    // bit for bit as well, by register reads once they have settled and as
    // the lanes' inputs through every solved coefficient.
    logic [127:0] readback_data [MEMORIES][256];
    bit readback_armed [MEMORIES][256];
    int readback_count [2];

    function void learn(int select, int address, logic [127:0] value, longint settle);
      mem_value[select][address] = value;
      mem_known[select][address] = 1;
      mem_settle[select][address] = settle;
    endfunction

    function void forget(int select, int address);
      mem_known[select][address] = 0;
      readback_armed[select][address] = 0;
    endfunction

    function void note_register_write(int select, int address, logic [127:0] value);
      learn(select, address, value, 0);
      readback_data[select][address] = value;
      readback_armed[select][address] = 1;
    endfunction

    function string compare(int select, int address, logic [127:0] data, longint now, string context_name);
      if (readback_armed[select][address]) begin
        readback_count[select >= FIRST_COEF_SELECT]++;
        checks++;
        if (data !== readback_data[select][address]) begin
          return $sformatf("%s: write-readback of memory %0d word %0d returned %h, written %h", context_name,
                           select, address, data, readback_data[select][address]);
        end
      end
      else if (mem_known[select][address] && now >= mem_settle[select][address]) begin
        mem_compare_count++;
        checks++;
        if (data !== mem_value[select][address]) begin
          return $sformatf("%s: memory %0d word %0d reads %h, expected %h", context_name, select, address, data,
                           mem_value[select][address]);
        end
      end
      return "";
    endfunction

    // Soundings now in the banks, once an update has gathered every held word
    function void load_banks(int index, int count);
      for (int g = 0; g < count; g++) begin
        for (int b = 0; b < 16; b++) learn(b, g, sounding_word(index, g, b), 0);
      end
    endfunction

    // Coefficient views: 0 is the active set, 1 the set that the running or
    // completed update writes. view_set is the physical set (0 A, 1 B), or -1
    // while STATUS has not told.

    coef_word_t view_words [2][MAX_GROUPS];
    bit view_valid [2];
    int view_count [2];
    int view_set [2];
    int view_generation [2];
    int generation;
    longint next_possible_cycle;
    longint next_certain_cycle;
    int last_active_set;

    function void clear_views();
      for (int v = 0; v < 2; v++) begin
        view_valid[v] = 0;
        view_count[v] = 0;
        view_set[v] = -1;
        view_generation[v] = 0;
      end
      next_possible_cycle = NEVER;
      next_certain_cycle = NEVER;
      last_active_set = -1;
    endfunction

    // Solves the sounding as the update will, into view 1. The smoother's
    // words are no longer known on any set but the active one.
    function void predict_update(int index, int count, int ref_chain, taps_t taps, longint now);
      lane_result_t results [MAX_GROUPS];
      for (int set = 0; set < 2; set++) begin
        if (view_set[0] != set || !view_valid[0]) begin
          for (int g = 0; g < count; g++) begin
            forget(FIRST_COEF_SELECT + 2*set, g);
            forget(FIRST_COEF_SELECT + 2*set + 1, g);
          end
        end
      end
      for (int g = 0; g < count; g++) results[g] = solve_group(sounding[index][g], ref_chain);
      for (int g = 0; g < MAX_GROUPS; g++) begin
        view_words[1][g] = (g < count) ? smooth_group(results, count, taps, g) : '0;
      end
      view_valid[1] = 1;
      view_count[1] = count;
      view_set[1] = -1;
      generation++;
      view_generation[1] = generation;
      next_possible_cycle = now;
      next_certain_cycle = NEVER;
      update_running = 1;
      sounding_complete = 0;
    endfunction

    function void commit_view();
      view_words[0] = view_words[1];
      view_valid[0] = 1;
      view_count[0] = view_count[1];
      view_set[0] = view_set[1];
      view_generation[0] = view_generation[1];
      view_valid[1] = 0;
      view_set[1] = -1;
      next_possible_cycle = NEVER;
      next_certain_cycle = NEVER;
    endfunction

    // STATUS has shown the active set: its words become known
    function void set_active(int set);
      view_set[0] = set;
      last_active_set = set;
      for (int g = 0; g < view_count[0]; g++) begin
        learn(FIRST_COEF_SELECT + 2*set, g, view_words[0][g][127:0], 0);
        learn(FIRST_COEF_SELECT + 2*set + 1, g, view_words[0][g][255:128], 0);
      end
    endfunction

    // a register write into the active set changes what estimates use
    function void write_active(int select, int address, logic [127:0] word);
      if (view_valid[0] && view_set[0] >= 0 && select >> 1 == (FIRST_COEF_SELECT >> 1) + view_set[0]) begin
        view_words[0][address][128*(select % 2) +: 128] = word;
      end
    endfunction

    function logic [127:0] active_word(int group, int high_half);
      return view_words[0][group][128*high_half +: 128];
    endfunction

    // Estimates

    estimate_t chest_queue [$];
    pending_t expected [$];
    bit estimate_open;
    int estimate_number;
    bit [1:0] estimate_mask [int];
    int latest_generation_used;
    int used_generations [$];
    longint used_cycles [$];
    longint values_accepted;
    longint values_delivered;
    longint values_scaled;
    longint latency_checks;
    longint last_transfer_cycle;
    bit ready_history [1024];

    function logic [31:0] estimate_value();
      int kind = random_range(0, 9);
      logic [15:0] part_i = 16'(random_word());
      logic [15:0] part_q = 16'(random_word());
      if (kind == 0) part_i = random_chance(50) ? 16'h8000 : 16'h7fff;
      if (kind == 1) part_q = random_chance(50) ? 16'h8000 : 16'h7fff;
      if (kind == 2) begin
        part_i = 16'(random_range(-64, 63));
        part_q = 16'(random_range(-64, 63));
      end
      return {part_q, part_i};
    endfunction

    // one estimate: the eight chains of one group or of several groups, or
    // a few chains left open when close is 0
    function void queue_estimate(int group, int groups = 1, bit close = 1, int chains = CHAINS);
      for (int k = 0; k < groups; k++) begin
        for (int chain = 0; chain < chains; chain++) begin
          estimate_t value;
          value.data = estimate_value();
          value.chain = 3'(chain);
          value.group = 8'((group + k) % 256);
          value.last = close && (k == groups - 1) && (chain == chains - 1);
          chest_queue.push_back(value);
        end
      end
    endfunction

    function void queue_full_scale_estimate(int group);
      for (int chain = 0; chain < CHAINS; chain++) begin
        estimate_t value;
        value.data = {random_chance(50) ? 16'h8000 : 16'h7fff, random_chance(50) ? 16'h8000 : 16'h7fff};
        value.chain = 3'(chain);
        value.group = 8'(group);
        value.last = (chain == CHAINS - 1);
        chest_queue.push_back(value);
      end
    endfunction

    // Each estimate is matched against the active view and, once a start has
    // been written, the next one. Every value of an estimate must match the
    // same view (review m5), and no estimate may use the set of an older
    // update than an estimate before it. used_generations records the update
    // whose set each estimate used (0 for none, -1 when both views gave the
    // same values), and used_cycles the acceptance of its last value.
    function void chest_accept(estimate_t value, longint now);
      pending_t item;
      int group = value.group;
      int chain = value.chain;
      if (!estimate_open) begin
        estimate_number++;
        if (view_valid[1] && now > next_certain_cycle) commit_view();
        estimate_mask[estimate_number] = (view_valid[1] && now >= next_possible_cycle) ? 2'b11 : 2'b01;
        estimate_open = 1;
      end
      item.value = value;
      item.accept_cycle = now;
      item.estimate = estimate_number;
      item.generations[0] = view_generation[0];
      item.generations[1] = view_generation[1];
      item.expected[0] = expected_cal(value.data, view_valid[0], view_count[0], group,
                                      coef_of_chain(view_words[0][group], chain));
      item.expected[1] = expected_cal(value.data, view_valid[1], view_count[1], group,
                                      coef_of_chain(view_words[1][group], chain));
      expected.push_back(item);
      values_accepted++;
      if (value.last) estimate_open = 0;
    endfunction

    function void note_ready(longint now, bit ready);
      ready_history[now % 1024] = ready;
    endfunction

    function bit ready_between(longint first, longint last);
      for (longint edge_number = first; edge_number <= last; edge_number++) begin
        if (!ready_history[edge_number % 1024]) return 0;
      end
      return 1;
    endfunction

    function string cal_deliver(logic [31:0] data, logic [2:0] chain, logic [7:0] group, logic last, longint now);
      pending_t item;
      bit [1:0] match;
      bit [1:0] mask;
      longint due;
      string message = "";
      values_delivered++;
      if (expected.size() == 0) return $sformatf("cal: value %h offered with no estimate accepted", data);
      item = expected.pop_front();
      checks++;
      if (chain !== item.value.chain || group !== item.value.group || last !== item.value.last) begin
        message = $sformatf("cal: chain %0d group %0d last %b, expected chain %0d group %0d last %b (order lost)",
                            chain, group, last, item.value.chain, item.value.group, item.value.last);
      end

      // values in order against the queue (Data Integrity Drills, Drill 2, the auxiliary model)
      mask = estimate_mask[item.estimate];
      match = {data === item.expected[1], data === item.expected[0]} & mask;
      if (match == 2'b00) begin
        message = $sformatf("cal: chain %0d group %0d estimate %h gave %h, expected %h%s", item.value.chain,
                            item.value.group, item.value.data, data, item.expected[mask[0] ? 0 : 1],
                            (mask == 2'b11) ? $sformatf(" or %h after the swap", item.expected[1]) : "");
      end
      else begin
        estimate_mask[item.estimate] = match;
        if (item.expected[0] !== item.value.data || item.expected[1] !== item.value.data) values_scaled++;
      end
      if (item.value.last) begin
        int used = (match == 2'b01) ? item.generations[0] : (match == 2'b10) ? item.generations[1] : -1;
        used_generations.push_back(used);
        used_cycles.push_back(item.accept_cycle);
        if (used >= 0) begin
          if (used < latest_generation_used) begin
            message = $sformatf("estimate %0d used the set of update %0d after an estimate used update %0d",
                                item.estimate, used, latest_generation_used);
          end
          else latest_generation_used = used;
        end
        estimate_mask.delete(item.estimate);
      end

      // Data Integrity Drills, Drill 1 (output equals input delayed N
      // cycles): we stand at the output and look back to the value's
      // acceptance. With cal_ready high since then and the value before it
      // gone in time, the value leaves exactly APPLY_LATENCY edges later.
      due = item.accept_cycle + APPLY_LATENCY;
      if (last_transfer_cycle < due && now - item.accept_cycle < 1000 && ready_between(item.accept_cycle + 1, due)) begin
        latency_checks++;
        checks++;
        if (now != due && message == "") begin
          message = $sformatf("apply latency: value taken at edge %0d left at edge %0d, expected edge %0d",
                              item.accept_cycle, now, due);
        end
      end
      last_transfer_cycle = now;
      return message;
    endfunction

    // Values waiting inside leave at one a cycle while cal_ready is high: the
    // oldest value, once due and with cal_ready high since it was taken, must
    // be offered.
    function string bubble_check(bit cal_valid, longint now);
      if (expected.size() == 0) return "";
      if (now < expected[0].accept_cycle + APPLY_LATENCY || now - expected[0].accept_cycle >= 1000) return "";
      if (!ready_between(expected[0].accept_cycle + 1, now)) return "";
      checks++;
      if (!cal_valid) begin
        return $sformatf("cal_valid low at edge %0d with the value taken at edge %0d due and cal_ready high",
                         now, expected[0].accept_cycle);
      end
      return "";
    endfunction

    // What rst_n does to the bench's view: values inside are lost, no set is
    // active, held beats and the word count start again, and ingest words
    // not yet settled may be lost.
    function void clk_reset(longint now);
      expected.delete();
      estimate_mask.delete();
      estimate_open = 0;
      latest_generation_used = -1;
      values_accepted = values_delivered;
      last_transfer_cycle = 0;
      clear_views();
      update_running = 0;
      sounding_complete = 0;
      for (int t = 0; t < CHAINS; t++) begin
        held_valid[t][0] = 0;
        held_valid[t][1] = 0;
      end
      for (int b = 0; b < 16; b++) begin
        for (int a = 0; a < 256; a++) begin
          if (mem_known[b][a] && mem_settle[b][a] > now) mem_known[b][a] = 0;
        end
      end
    endfunction

    function new();
      checks = 0;
      errors = 0;
      first_error = "";
      finishing = 0;
      meas_accepted = 0;
      words_ingested = 0;
      update_running = 0;
      sounding_complete = 0;
      mem_compare_count = 0;
      readback_count = '{0, 0};
      for (int s = 0; s < MEMORIES; s++) begin
        for (int a = 0; a < 256; a++) begin
          mem_known[s][a] = 0;
          readback_armed[s][a] = 0;
        end
      end
      for (int t = 0; t < CHAINS; t++) begin
        held_valid[t][0] = 0;
        held_valid[t][1] = 0;
      end
      generation = 0;
      clear_views();
      estimate_open = 0;
      estimate_number = 0;
      latest_generation_used = -1;
      values_accepted = 0;
      values_delivered = 0;
      values_scaled = 0;
      latency_checks = 0;
      last_transfer_cycle = 0;
      for (int k = 0; k < 1024; k++) ready_history[k] = 0;
    endfunction

  endclass

endpackage
