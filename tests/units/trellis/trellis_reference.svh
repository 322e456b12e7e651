// reference of the 4d code, the subset metrics, the trellis and the error,
// written from the specification in plain integer arithmetic

// encoder of the specification: returns the 8-bit label {z, p, bXI, bXQ, bYI, bYQ}
function automatic logic [7:0] encode(input logic [6:0] data, inout int state);
  int z2;
  int z1;
  int z0;
  int next;
  z2 = int'(data[6]);
  z1 = int'(data[5]);
  z0 = state & 1;
  next = 0;
  next |= ((state >> 1) & 1) ^ z2;
  next |= ((((state >> 2) & 1) ^ z1) << 1);
  next |= (state & 1) << 2;
  state = next;
  return {3'(4 * z2 + 2 * z1 + z0), data[4:0]};
endfunction

// level indices {aXI, aXQ, aYI, aYQ} of a label
function automatic void label_levels(input logic [7:0] label, output int level [4]);
  int z;
  int cx;
  int cy;
  z = int'(label[7:5]);
  cx = z >> 2;
  cy = 2 * ((z >> 1) & 1) + ((z & 1) ^ ((z >> 1) & 1) ^ (z >> 2));
  if (label[4]) begin
    cx = cx ^ 3;
    cy = cy ^ 3;
  end
  level[0] = (cx >> 1) + 2 * int'(label[3]);
  level[1] = (cx & 1) + 2 * int'(label[2]);
  level[2] = (cy >> 1) + 2 * int'(label[1]);
  level[3] = (cy & 1) + 2 * int'(label[0]);
endfunction

function automatic int ideal_value(input int level);
  return 8 * (2 * level - 3);
endfunction

function automatic int absolute(input int value);
  return (value < 0) ? -value : value;
endfunction

// nearest level of one parity, by distance; a tie takes the higher level
function automatic int nearest_level(input int y, input int parity);
  int low;
  int high;
  low = parity;
  high = parity + 2;
  if (absolute(y - ideal_value(high)) <= absolute(y - ideal_value(low))) begin
    return high;
  end
  return low;
endfunction

function automatic int level_metric(input int y, input int level);
  int q;
  q = absolute(y - ideal_value(level)) / 4;
  if (q > 7) begin
    q = 7;
  end
  return q * q;
endfunction

function automatic int sample_of(input logic [27:0] word, input int d);
  return int'(signed'(word[7*d +: 7]));
endfunction

// branch metric and uncoded bits of every subset
function automatic void subset_metrics(input logic [27:0] word, output int metric [8], output logic [4:0] uncoded [8]);
  for (int z = 0; z < 8; z++) begin
    int best;
    for (int p = 0; p < 2; p++) begin
      int level [4];
      int total;
      logic [7:0] label;
      logic [4:0] points;
      // the label with zero point bits names the pair's two 2d subsets
      label = {3'(z), 1'(p), 4'b0000};
      label_levels(label, level);
      total = 0;
      for (int d = 0; d < 4; d++) begin
        int chosen;
        chosen = nearest_level(sample_of(word, d), level[d]);
        total += level_metric(sample_of(word, d), chosen);
        points[3 - d] = 1'(chosen / 2);
      end
      points[4] = 1'(p);
      if (p == 0 || total < best) begin
        best = total;
        uncoded[z] = points;
      end
    end
    metric[z] = best;
  end
endfunction

// one reduced error component: sign of e, magnitude min(|e| >> 2, 3)
function automatic int reduce_error(input int error);
  int magnitude;
  magnitude = absolute(error) / 4;
  if (magnitude > 3) begin
    magnitude = 3;
  end
  return (error < 0) ? -magnitude : magnitude;
endfunction

function automatic logic [11:0] error_word(input logic [7:0] label, input logic [27:0] word);
  int level [4];
  logic [11:0] result;
  label_levels(label, level);
  for (int d = 0; d < 4; d++) begin
    result[3*d +: 3] = 3'(reduce_error(sample_of(word, d) - ideal_value(level[d])));
  end
  return result;
endfunction

// trellis of unbounded path metrics
class trellis_model;
  int          metric [8];
  logic [7:0]  survivor [8][16];
  int          steps;

  function void restart();
    for (int s = 0; s < 8; s++) begin
      metric[s] = 0;
      for (int k = 0; k < 16; k++) begin
        survivor[s][k] = 8'h00;
      end
    end
    steps = 0;
  endfunction

  function void step(input logic [27:0] word);
    int          branch [8];
    logic [4:0]  uncoded [8];
    int          next_metric [8];
    logic [7:0]  next_survivor [8][16];
    subset_metrics(word, branch, uncoded);
    for (int state = 0; state < 8; state++) begin
      int best;
      int best_u;
      int best_from;
      best = 0;
      best_u = 0;
      best_from = 0;
      for (int u = 0; u < 4; u++) begin
        int u1;
        int u0;
        int from;
        int z;
        int total;
        u1 = u >> 1;
        u0 = u & 1;
        // predecessor: s0 = s2', s1 = s0' ^ u1, s2 = s1' ^ u0
        from = (state >> 2) | (((state & 1) ^ u1) << 1) | ((((state >> 1) & 1) ^ u0) << 2);
        z = 4 * u1 + 2 * u0 + (state >> 2);
        total = metric[from] + branch[z];
        if (u == 0 || total < best) begin
          best = total;
          best_u = u;
          best_from = from;
        end
      end
      next_metric[state] = best;
      next_survivor[state][0] = {3'(4 * (best_u >> 1) + 2 * (best_u & 1) + (state >> 2)), uncoded[4 * (best_u >> 1) + 2 * (best_u & 1) + (state >> 2)]};
      for (int k = 1; k < 16; k++) begin
        next_survivor[state][k] = survivor[best_from][k - 1];
      end
    end
    metric = next_metric;
    survivor = next_survivor;
    steps++;
  endfunction

  function int best_state();
    int best;
    best = 0;
    for (int s = 1; s < 8; s++) begin
      if (metric[s] < metric[best]) begin
        best = s;
      end
    end
    return best;
  endfunction

  function int spread();
    int low;
    int high;
    low = metric[0];
    high = metric[0];
    for (int s = 1; s < 8; s++) begin
      low = (metric[s] < low) ? metric[s] : low;
      high = (metric[s] > high) ? metric[s] : high;
    end
    return high - low;
  endfunction
endclass
