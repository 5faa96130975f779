// Testbench reference model and scoreboard

package bench_pkg;
  import conv_pkg::*;

  localparam int N = 2 * COLS;
  localparam int PSUM_W = 24 * N;
  localparam int BIAS_BEATS_SPEC = (24 * N + 127) / 128;
  localparam int ROW_BEATS_SPEC = (8 * N + 127) / 128;
  localparam int L_MIN = N + BIAS_BEATS_SPEC + 16 * ROW_BEATS_SPEC + 22;
  localparam int LATENCY = N + 20;
  localparam int BIAS_LOW = -8126464;
  localparam int BIAS_HIGH = 8126463;

  localparam int MAX_RECORDS = 4096;
  localparam int MAX_LAYERS = 1024;
  localparam int MAX_CASE_LAYERS = 64;
  localparam int CFG_WORDS = 65536;
  localparam int STREAM_WORDS = 32768;
  localparam int SLOT_WORDS = 16384;
  localparam int OUT_WORDS = 65536;

  localparam int FLAG_ACCUMULATE = 1;
  localparam int FLAG_PSUMS = 2;
  localparam int FLAG_RATE = 4;

  class EngineModel;

    // Errors
    int errors;

    function void report(longint at, string message);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", at, message);
      if (errors == 40) $display("further errors are counted only");
    endfunction

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    logic [31:0] cfg_mem [CFG_WORDS];
    logic [127:0] wgt_mem [STREAM_WORDS];
    logic [127:0] act_mem [SLOT_WORDS];
    logic [PSUM_W-1:0] psum_mem [SLOT_WORDS];
    logic [31:0] out_mem [OUT_WORDS];
    int acc_mem [OUT_WORDS];

    int case_layers;
    int cl_flags [MAX_CASE_LAYERS];
    int cl_passes [MAX_CASE_LAYERS];
    int cl_slots [MAX_CASE_LAYERS];
    int cl_schedule [MAX_CASE_LAYERS];
    int cl_group [MAX_CASE_LAYERS];
    int cl_lines [MAX_CASE_LAYERS];
    int cl_y0 [MAX_CASE_LAYERS];
    int cl_height [MAX_CASE_LAYERS];
    int cl_width [MAX_CASE_LAYERS];
    int cl_macs [MAX_CASE_LAYERS];
    int cl_rate [MAX_CASE_LAYERS];
    int cl_writes [MAX_CASE_LAYERS];
    int cl_write_at [MAX_CASE_LAYERS];
    int cl_beats [MAX_CASE_LAYERS];
    int cl_beat_at [MAX_CASE_LAYERS];
    int cl_slot_count [MAX_CASE_LAYERS];
    int cl_slot_at [MAX_CASE_LAYERS];
    int cl_map_count [MAX_CASE_LAYERS];
    int cl_map_at [MAX_CASE_LAYERS];
    int cl_out_at [MAX_CASE_LAYERS];

    static function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    // Returns 0 when a file is missing or was made for another array width
    function bit load_case(string name);
      string base;
      int at;
      int beats;
      int slots;
      int outs;
      base = {"tests/cases/", name};
      if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".wgt.hex"}) ||
          !file_exists({base, ".act.hex"})) begin
        report(0, {"missing case files for ", name, "; python3 model/gen_cases.py writes them"});
        return 1'b0;
      end
      for (int i = 0; i < CFG_WORDS; i++) cfg_mem[i] = '0;
      $readmemh({base, ".cfg.hex"}, cfg_mem);
      $readmemh({base, ".wgt.hex"}, wgt_mem);
      $readmemh({base, ".act.hex"}, act_mem);
      if (file_exists({base, ".psum.hex"})) $readmemh({base, ".psum.hex"}, psum_mem);
      if (file_exists({base, ".out.hex"})) $readmemh({base, ".out.hex"}, out_mem);
      if (cfg_mem[0] != 32'd1 || cfg_mem[1] != 32'(N)) begin
        report(0, $sformatf("case %s was made for %0d columns, the bench has %0d; regenerate it",
                            name, cfg_mem[1], N));
        return 1'b0;
      end

      // Walk the layer descriptions
      case_layers = int'(cfg_mem[2]);
      at = 3;
      beats = 0;
      slots = 0;
      outs = 0;
      for (int layer = 0; layer < case_layers; layer++) begin
        cl_flags[layer] = int'(cfg_mem[at]);
        cl_passes[layer] = int'(cfg_mem[at + 1]);
        cl_slots[layer] = int'(cfg_mem[at + 2]);
        cl_schedule[layer] = int'(cfg_mem[at + 3]);
        cl_group[layer] = int'(cfg_mem[at + 4]);
        cl_lines[layer] = int'(cfg_mem[at + 5]);
        cl_y0[layer] = int'(cfg_mem[at + 6]);
        cl_height[layer] = int'(cfg_mem[at + 7]);
        cl_width[layer] = int'(cfg_mem[at + 8]);
        cl_macs[layer] = int'(cfg_mem[at + 9]);
        cl_rate[layer] = int'(cfg_mem[at + 10]);
        cl_writes[layer] = int'(cfg_mem[at + 11]);
        cl_write_at[layer] = at + 12;
        at += 12 + 2 * cl_writes[layer];
        cl_beats[layer] = int'(cfg_mem[at]);
        cl_slot_count[layer] = int'(cfg_mem[at + 1]);
        cl_map_count[layer] = int'(cfg_mem[at + 2]);
        cl_map_at[layer] = at + 3;
        at += 3 + N * cl_map_count[layer];
        cl_beat_at[layer] = beats;
        cl_slot_at[layer] = slots;
        cl_out_at[layer] = outs;
        beats += cl_beats[layer];
        slots += cl_slot_count[layer];
        if ((cl_flags[layer] & FLAG_ACCUMULATE) != 0) outs += 16 * cl_height[layer] * cl_width[layer];
      end
      for (int i = 0; i < outs; i++) acc_mem[i] = 0;
      $display("case %s: %0d layers, %0d weight beats, %0d slots, %0d outputs", name, case_layers,
               beats, slots, outs);
      return 1'b1;
    endfunction

    function int write_address(int index, int write);
      return int'(cfg_mem[cl_write_at[index] + 2 * write]);
    endfunction

    function int write_value(int index, int write);
      return int'(cfg_mem[cl_write_at[index] + 2 * write + 1]);
    endfunction

    // -------------------------------------------------------------------------
    // Table, pass records and layers
    // -------------------------------------------------------------------------

    logic [31:0] table_low [16];
    logic [31:0] table_high [16];
    logic [15:0] table_mask [16];
    longint last_effect;

    logic signed [7:0] rec_weight [MAX_RECORDS][16][N];
    logic signed [23:0] rec_bias [MAX_RECORDS][N];
    logic [3:0] rec_lane [MAX_RECORDS][16];
    logic [15:0] rec_mask [MAX_RECORDS];
    int rec_count;

    int layer_count;
    int lay_passes [MAX_LAYERS];
    int lay_slots [MAX_LAYERS];
    int lay_schedule [MAX_LAYERS];
    int lay_rec [MAX_LAYERS];
    int lay_case [MAX_LAYERS];
    bit lay_started [MAX_LAYERS];
    bit lay_aborted [MAX_LAYERS];
    bit lay_done [MAX_LAYERS];
    longint lay_start_edge [MAX_LAYERS];
    longint lay_first_psum [MAX_LAYERS];
    longint lay_last_psum [MAX_LAYERS];
    longint lay_last_taken [MAX_LAYERS];
    longint lay_pass_psum [MAX_LAYERS];
    int lay_psums [MAX_LAYERS];
    int lay_errors [MAX_LAYERS];

    function new();
      errors = 0;
      rec_count = 0;
      layer_count = 0;
      case_layers = 0;
      for (int e = 0; e < 16; e++) begin
        table_low[e] = '0;
        table_high[e] = '0;
        table_mask[e] = '0;
      end
      psums_seen = 0;
      credits_returned = 0;
      last_psum_edge = -1;
      last_psum_layer = -1;
      last_psum_index = -1;
      check_bubbles = 1'b0;
      track_latency = 1'b0;
      latency_min = 1 << 30;
      latency_max = 0;
    endfunction

    function void table_write(int address, logic [31:0] data);
      int entry;
      if (address < 'h100 || address >= 'h200) return;
      entry = (address >> 4) & 15;
      case ((address >> 2) & 3)
        0: table_low[entry] = data;
        1: table_high[entry] = data;
        2: table_mask[entry] = data[15:0];
        default: ;
      endcase
    endfunction

    static function int entry_of(int schedule, int pass);
      int base;
      int length;
      base = schedule & 15;
      length = (schedule >> 8) & 31;
      return (base + pass % length) % 16;
    endfunction

    static function int schedule_word(int base, int length, int group);
      return (base & 15) | (length << 8) | (group << 16);
    endfunction

    function int new_record(int entry);
      int rec;
      rec = rec_count;
      if (rec_count < MAX_RECORDS - 1) rec_count++;
      else report(0, "out of pass records");
      for (int r = 0; r < 8; r++) begin
        rec_lane[rec][r] = table_low[entry][4 * r +: 4];
        rec_lane[rec][r + 8] = table_high[entry][4 * r +: 4];
      end
      rec_mask[rec] = table_mask[entry];
      for (int c = 0; c < N; c++) rec_bias[rec][c] = '0;
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < N; c++) rec_weight[rec][r][c] = '0;
      return rec;
    endfunction

    // Random weights on the rows of the mask; zero_share is a percentage, and
    // below zero every weight is nonzero
    function void fill_record(int rec, int zero_share);
      for (int c = 0; c < N; c++)
        rec_bias[rec][c] = 24'(int'($urandom_range(BIAS_HIGH - BIAS_LOW)) + BIAS_LOW);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < N; c++) begin
          if (!rec_mask[rec][r] || int'($urandom_range(99)) < zero_share) begin
            rec_weight[rec][r][c] = '0;
          end else begin
            rec_weight[rec][r][c] = 8'($urandom);
            if (zero_share < 0 && rec_weight[rec][r][c] == 0) rec_weight[rec][r][c] = 8'sd1;
          end
        end
      end
    endfunction

    // New lanes and mask for a record whose load has not begun
    function void rewrite_record(int rec, int entry);
      for (int r = 0; r < 8; r++) begin
        rec_lane[rec][r] = table_low[entry][4 * r +: 4];
        rec_lane[rec][r + 8] = table_high[entry][4 * r +: 4];
      end
      rec_mask[rec] = table_mask[entry];
      for (int r = 0; r < 16; r++)
        if (!rec_mask[rec][r])
          for (int c = 0; c < N; c++) rec_weight[rec][r][c] = '0;
    endfunction

    function int new_layer(int passes, int slots, int schedule);
      int layer;
      layer = layer_count;
      if (layer_count < MAX_LAYERS - 1) layer_count++;
      else report(0, "out of layers");
      lay_passes[layer] = passes;
      lay_slots[layer] = slots;
      lay_schedule[layer] = schedule;
      lay_rec[layer] = rec_count;
      lay_case[layer] = -1;
      lay_started[layer] = 1'b0;
      lay_aborted[layer] = 1'b0;
      lay_done[layer] = 1'b0;
      lay_start_edge[layer] = -1;
      lay_first_psum[layer] = -1;
      lay_last_psum[layer] = -1;
      lay_last_taken[layer] = -1;
      lay_pass_psum[layer] = -1;
      lay_psums[layer] = 0;
      lay_errors[layer] = 0;
      return layer;
    endfunction

    // One record a pass from the table as it stands, weights random
    function int random_layer(int passes, int slots, int schedule, int zero_share);
      int layer;
      layer = new_layer(passes, slots, schedule);
      for (int pass = 0; pass < passes; pass++) fill_record(new_record(entry_of(schedule, pass)), zero_share);
      return layer;
    endfunction

    // Records decoded from a case's weight stream under the table's masks
    function int case_layer(int index);
      int layer;
      int rec;
      int beat;
      logic [128*BIAS_BEATS_SPEC-1:0] bias_bits;
      logic [128*ROW_BEATS_SPEC-1:0] row_bits;
      layer = new_layer(cl_passes[index], cl_slots[index], cl_schedule[index]);
      lay_case[layer] = index;
      beat = cl_beat_at[index];
      for (int pass = 0; pass < cl_passes[index]; pass++) begin
        rec = new_record(entry_of(cl_schedule[index], pass));
        for (int b = 0; b < BIAS_BEATS_SPEC; b++) bias_bits[128 * b +: 128] = wgt_mem[beat + b];
        beat += BIAS_BEATS_SPEC;
        for (int c = 0; c < N; c++) rec_bias[rec][c] = bias_bits[24 * c +: 24];
        for (int r = 15; r >= 0; r--) begin
          if (rec_mask[rec][r]) begin
            for (int b = 0; b < ROW_BEATS_SPEC; b++) row_bits[128 * b +: 128] = wgt_mem[beat + b];
            beat += ROW_BEATS_SPEC;
            for (int c = 0; c < N; c++) rec_weight[rec][r][c] = row_bits[8 * c +: 8];
          end
        end
      end
      if (beat != cl_beat_at[index] + cl_beats[index])
        report(0, $sformatf("case layer %0d: %0d beats in the file, %0d under the table masks", index,
                            cl_beats[index], beat - cl_beat_at[index]));
      return layer;
    endfunction

    function int total_slots(int layer);
      return lay_passes[layer] * lay_slots[layer];
    endfunction

    function logic [PSUM_W-1:0] expected_psum(int rec, logic [127:0] slot);
      logic [PSUM_W-1:0] out;
      int sum;
      for (int c = 0; c < N; c++) begin
        sum = int'(rec_bias[rec][c]);
        for (int r = 0; r < 16; r++)
          sum += int'(rec_weight[rec][r][c]) * int'($signed(slot[8 * rec_lane[rec][r] +: 8]));
        out[24 * c +: 24] = sum[23:0];
      end
      return out;
    endfunction

    // -------------------------------------------------------------------------
    // Streams
    // -------------------------------------------------------------------------

    logic [127:0] act_q [$];
    int act_layer_q [$];
    int act_index_q [$];
    logic [127:0] wgt_q [$];

    function void push_pass_beats(int rec);
      logic [128*BIAS_BEATS_SPEC-1:0] bias_bits;
      logic [128*ROW_BEATS_SPEC-1:0] row_bits;
      bias_bits = '0;
      for (int c = 0; c < N; c++) bias_bits[24 * c +: 24] = rec_bias[rec][c];
      for (int b = 0; b < BIAS_BEATS_SPEC; b++) wgt_q.push_back(bias_bits[128 * b +: 128]);
      for (int r = 15; r >= 0; r--) begin
        if (rec_mask[rec][r]) begin
          row_bits = '0;
          for (int c = 0; c < N; c++) row_bits[8 * c +: 8] = rec_weight[rec][r][c];
          for (int b = 0; b < ROW_BEATS_SPEC; b++) wgt_q.push_back(row_bits[128 * b +: 128]);
        end
      end
    endfunction

    function int pass_beats(int rec);
      int count;
      count = BIAS_BEATS_SPEC;
      for (int r = 0; r < 16; r++) if (rec_mask[rec][r]) count += ROW_BEATS_SPEC;
      return count;
    endfunction

    function void push_beats(int layer, int first_pass = 0);
      int index;
      index = lay_case[layer];
      if (index >= 0) begin
        for (int b = 0; b < cl_beats[index]; b++) wgt_q.push_back(wgt_mem[cl_beat_at[index] + b]);
        return;
      end
      for (int pass = first_pass; pass < lay_passes[layer]; pass++) push_pass_beats(lay_rec[layer] + pass);
    endfunction

    function void push_slots(int layer);
      int index;
      logic [127:0] slot;
      index = lay_case[layer];
      for (int s = 0; s < total_slots(layer); s++) begin
        if (index >= 0) slot = act_mem[cl_slot_at[index] + s];
        else slot = {$urandom, $urandom, $urandom, $urandom};
        act_q.push_back(slot);
        act_layer_q.push_back(layer);
        act_index_q.push_back(s);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    logic [PSUM_W-1:0] exp_q [$];
    int exp_layer_q [$];
    int exp_index_q [$];
    longint exp_edge_q [$];
    longint done_edges [$];
    longint psums_seen;
    longint credits_returned;
    longint last_psum_edge;
    int last_psum_layer;
    int last_psum_index;
    bit check_bubbles;
    bit track_latency;
    int latency_min;
    int latency_max;
    int bubble_slots [$];
    int bubble_count [$];

    // A slot taken at edge `at`
    function void on_slot(logic [127:0] slot, bit in_reset, longint at);
      int layer;
      int index;
      layer = act_layer_q.pop_front();
      index = act_index_q.pop_front();
      void'(act_q.pop_front());
      if (in_reset) return;
      exp_q.push_back(expected_psum(lay_rec[layer] + index / lay_slots[layer], slot));
      exp_layer_q.push_back(layer);
      exp_index_q.push_back(index);
      exp_edge_q.push_back(at);
    endfunction

    function void accumulate(int layer, int index, logic [PSUM_W-1:0] data);
      int cl;
      int pass;
      int t;
      int length;
      int y0;
      logic [31:0] word;
      int y;
      int x;
      cl = lay_case[layer];
      pass = index / lay_slots[layer];
      t = index % lay_slots[layer];
      length = cl_map_count[cl];
      y0 = cl_y0[cl] + (pass / length) * cl_lines[cl];
      for (int c = 0; c < N; c++) begin
        word = cfg_mem[cl_map_at[cl] + (pass % length) * N + c];
        if (!word[31]) continue;
        y = y0 + int'($signed(word[15:8])) + 1;
        x = t + int'($signed(word[7:0])) + 1;
        if (y < 0 || y >= cl_height[cl] || x < 0 || x >= cl_width[cl]) continue;
        acc_mem[cl_out_at[cl] + (int'(word[23:16]) * cl_height[cl] + y) * cl_width[cl] + x] +=
            int'($signed(data[24 * c +: 24]));
      end
    endfunction

    function void compare_outputs(int layer);
      int cl;
      int at;
      int count;
      int bad;
      int plane;
      cl = lay_case[layer];
      at = cl_out_at[cl];
      plane = cl_height[cl] * cl_width[cl];
      count = 16 * plane;
      bad = 0;
      for (int i = 0; i < count; i++) begin
        if (acc_mem[at + i] != int'(out_mem[at + i])) begin
          bad++;
          if (bad <= 5)
            report(0, $sformatf("layer %0d output o=%0d y=%0d x=%0d: expected %0d, accumulated %0d",
                                layer, i / plane, (i / cl_width[cl]) % cl_height[cl], i % cl_width[cl],
                                int'(out_mem[at + i]), acc_mem[at + i]));
        end
      end
      if (bad == 0) $display("layer %0d: %0d outputs match the direct convolution", layer, count);
      else report(0, $sformatf("layer %0d: %0d of %0d outputs differ", layer, bad, count));
    endfunction

    // Bubbles between passes; the bound holds when both streams keep up
    function void check_gap(int layer, int index, longint gap, longint at);
      int slots;
      if (last_psum_index < 0) return;
      slots = lay_slots[last_psum_layer];
      if (index % lay_slots[layer] != 0) begin
        if (gap != 0)
          report(at, $sformatf("layer %0d slot %0d: %0d bubbles inside a pass", layer, index, gap));
        return;
      end
      // Across layers only when the next one was queued before the last pass
      if (layer != last_psum_layer &&
          lay_start_edge[layer] > lay_pass_psum[last_psum_layer] - LATENCY) return;
      bubble_slots.push_back(slots);
      bubble_count.push_back(int'(gap));
      if (slots >= L_MIN && gap != 0)
        report(at, $sformatf("layer %0d pass %0d: %0d bubbles after a pass of %0d slots (L_min %0d)",
                             layer, index / lay_slots[layer], gap, slots, L_MIN));
      if (slots < L_MIN && gap > L_MIN - slots)
        report(at, $sformatf("layer %0d pass %0d: %0d bubbles after a pass of %0d slots, at most %0d",
                             layer, index / lay_slots[layer], gap, slots, L_MIN - slots));
    endfunction

    // A partial-sum slot seen at edge `at`; 0 when none was outstanding
    function bit on_psum(logic [PSUM_W-1:0] data, longint at);
      logic [PSUM_W-1:0] expected;
      int layer;
      int index;
      longint taken;
      int latency;
      int cl;
      if (exp_q.size() == 0) begin
        report(at, "psum_valid with no slot outstanding");
        return 1'b0;
      end
      expected = exp_q.pop_front();
      layer = exp_layer_q.pop_front();
      index = exp_index_q.pop_front();
      taken = exp_edge_q.pop_front();
      psums_seen++;
      cl = lay_case[layer];
      if (data !== expected) begin
        lay_errors[layer]++;
        for (int c = 0; c < N; c++) begin
          if (data[24 * c +: 24] !== expected[24 * c +: 24]) begin
            report(at, $sformatf("layer %0d pass %0d slot %0d column %0d: expected %0d, seen %0d",
                                 layer, index / lay_slots[layer], index % lay_slots[layer], c,
                                 $signed(expected[24 * c +: 24]), $signed(data[24 * c +: 24])));
            break;
          end
        end
      end
      if (cl >= 0 && (cl_flags[cl] & FLAG_PSUMS) != 0 && psum_mem[cl_slot_at[cl] + index] !== expected)
        report(at, $sformatf("layer %0d slot %0d: the bench's sum differs from the model's file", layer, index));
      if (cl >= 0 && (cl_flags[cl] & FLAG_ACCUMULATE) != 0) accumulate(layer, index, data);

      // Latency and bubbles
      latency = int'(at - 1 - taken);
      if (track_latency) begin
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (check_bubbles && last_psum_edge >= 0) check_gap(layer, index, at - last_psum_edge - 1, at);
      if (lay_first_psum[layer] < 0) lay_first_psum[layer] = at;
      if (index % lay_slots[layer] == 0) lay_pass_psum[layer] = at;
      lay_last_psum[layer] = at;
      lay_last_taken[layer] = taken;
      lay_psums[layer]++;
      last_psum_edge = at;
      last_psum_layer = layer;
      last_psum_index = index;
      if (lay_psums[layer] == total_slots(layer)) begin
        lay_done[layer] = 1'b1;
        done_edges.push_back(at);
      end
      return 1'b1;
    endfunction

    // The first edge of a core reset: the partition's state is dropped
    function void core_reset();
      act_q.delete();
      act_layer_q.delete();
      act_index_q.delete();
      wgt_q.delete();
      exp_q.delete();
      exp_layer_q.delete();
      exp_index_q.delete();
      exp_edge_q.delete();
      done_edges.delete();
      status_edges.delete();
      status_values.delete();
      psums_seen = 0;
      credits_returned = 0;
      last_psum_edge = -1;
      last_psum_index = -1;
      for (int l = 0; l < layer_count; l++)
        if (lay_started[l] && !lay_done[l]) lay_aborted[l] = 1'b1;
    endfunction

    function bit all_done();
      for (int l = 0; l < layer_count; l++)
        if (lay_started[l] && !lay_aborted[l] && !lay_done[l]) return 1'b0;
      return 1'b1;
    endfunction

    function bit idle();
      return exp_q.size() == 0 && act_q.size() == 0 && wgt_q.size() == 0 && all_done();
    endfunction

    function int rate_of(longint macs, int layer);
      return int'(macs / (lay_last_psum[layer] - lay_first_psum[layer] + 1));
    endfunction

    function int worst_bubbles();
      int worst;
      worst = 0;
      foreach (bubble_count[i]) if (bubble_count[i] > worst) worst = bubble_count[i];
      return worst;
    endfunction

    // -------------------------------------------------------------------------
    // STATUS reads against the partial sums seen
    // -------------------------------------------------------------------------

    longint status_edges [$];
    logic [31:0] status_values [$];

    function void log_status(longint at, logic [31:0] value);
      status_edges.push_back(at);
      status_values.push_back(value);
    endfunction

    function int done_by(longint at);
      int count;
      count = 0;
      foreach (done_edges[i]) if (done_edges[i] <= at) count++;
      return count;
    endfunction

    // BUSY and DONE_COUNT, allowing a few edges for the crossing
    function void check_status_log(int done_base);
      longint read_at;
      logic [31:0] value;
      bit running;
      bit settled;
      int low;
      int high;
      for (int i = 0; i < status_edges.size(); i++) begin
        read_at = status_edges[i];
        value = status_values[i];
        running = 1'b0;
        settled = 1'b1;
        for (int l = 0; l < layer_count; l++) begin
          if (!lay_started[l] || lay_aborted[l]) continue;
          if (lay_start_edge[l] > read_at) continue;
          if (lay_start_edge[l] >= read_at - 3) settled = 1'b0;
          if (!lay_done[l] || lay_last_psum[l] > read_at + 2) running = 1'b1;
          else if (lay_last_psum[l] > read_at - 3) settled = 1'b0;
        end
        if (settled && value[0] !== running)
          report(read_at, $sformatf("STATUS read: BUSY %b, expected %b", value[0], running));
        low = (done_base + done_by(read_at - 3)) % 256;
        high = (done_base + done_by(read_at + 2)) % 256;
        if (int'(value[15:8]) != low && int'(value[15:8]) != high)
          report(read_at, $sformatf("STATUS read: DONE_COUNT %0d, expected %0d", value[15:8], high));
      end
      status_edges.delete();
      status_values.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    static function logic [63:0] random_lanes();
      return {$urandom, $urandom};
    endfunction

    // Every lane on one row, in random order
    static function logic [63:0] permuted_lanes();
      int order [16];
      int pick;
      int keep;
      logic [63:0] lanes;
      for (int i = 0; i < 16; i++) order[i] = i;
      for (int i = 15; i > 0; i--) begin
        pick = int'($urandom_range(i));
        keep = order[i];
        order[i] = order[pick];
        order[pick] = keep;
      end
      for (int i = 0; i < 16; i++) lanes[4 * i +: 4] = 4'(order[i]);
      return lanes;
    endfunction

  endclass

endpackage
