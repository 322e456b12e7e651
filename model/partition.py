from collections import deque

from model import code4d
from model.formats import sat7, unpack_symbol

ACC_LOW = -(1 << 19)
ACC_HIGH = (1 << 19) - 1
ACC_SHIFT = 13
PM_MASK = 1023
SV_ENTRIES = 16
SV_MASK = (1 << (8 * SV_ENTRIES)) - 1
TENTATIVE_DEPTH = 4
FINAL_DEPTH = 16
RESET_TAP = 32

# update delay in core cycles (delay=CYCLES): the tentative decision of a marked symbol comes with
# the trellis step of the symbol three valid symbols later, on stream line c; its tap write serves
# the FIR from the symbol on line c + 17 when c is even and c + 16 when c is odd. Line 0 lies on
# the benches' stream parity against the partition's clk_half edges (tb/tceq_sc_tb.sv,
# STREAM_PARITY), where a gapless stream with its marks on odd lines has the update delay of 20
# symbols (tceq_model.RTL_DELAY).
CYCLES = "cycles"
STEP_TO_TAP_LINES = (17, 16)


def nearest(y, parity):
    if parity == 0:
        index = 2 if y >= -8 else 0
    else:
        index = 3 if y >= 8 else 1
    error = y - code4d.LEVEL_UNIT * code4d.level(index)
    quantized = min(abs(error) >> 2, 7)
    return quantized * quantized, index >> 1


METRIC = {y: (nearest(y, 0), nearest(y, 1)) for y in range(-64, 64)}


def below(a, b):
    return ((a - b) & PM_MASK) >= 512


def reduce_error(error):
    magnitude = min(abs(error) >> 2, 3)
    return -magnitude if error < 0 else magnitude


def subset_metrics(y):
    (xi, xq), (yi, yq) = y
    mxi, mxq, myi, myq = METRIC[xi], METRIC[xq], METRIC[yi], METRIC[yq]
    m2x = []
    b2x = []
    m2y = []
    b2y = []
    for c in range(4):
        ci = mxi[c >> 1]
        cq = mxq[c & 1]
        m2x.append(ci[0] + cq[0])
        b2x.append((ci[1] << 1) | cq[1])
        ci = myi[c >> 1]
        cq = myq[c & 1]
        m2y.append(ci[0] + cq[0])
        b2y.append((ci[1] << 1) | cq[1])
    metrics = []
    uncoded = []
    for (cx0, cy0), (cx1, cy1) in code4d.PAIRS:
        metric0 = m2x[cx0] + m2y[cy0]
        metric1 = m2x[cx1] + m2y[cy1]
        if metric1 < metric0:
            metrics.append(metric1)
            uncoded.append(16 | (b2x[cx1] << 2) | b2y[cy1])
        else:
            metrics.append(metric0)
            uncoded.append((b2x[cx0] << 2) | b2y[cy0])
    return metrics, uncoded


def ideal(entry):
    xi, xq, yi, yq = code4d.entry_levels(entry)
    unit = code4d.LEVEL_UNIT
    return (unit * xi, unit * xq), (unit * yi, unit * yq)


class Partition:
    def __init__(self, taps=3, step=0, freeze=False, delay=24, lms_sign=1, trace=False):
        if not 2 <= taps <= 4:
            raise ValueError("taps must be 2 to 4")
        if delay != CYCLES and delay < TENTATIVE_DEPTH:
            raise ValueError("delay must be at least %d symbols" % TENTATIVE_DEPTH)
        self.taps = taps
        self.step = step
        self.freeze = freeze
        self.delay = delay
        self.lms_sign = lms_sign
        self.trace = trace
        self.reset()

    def reset(self):
        self.accumulators = [[[[0, 0] for _ in range(self.taps)] for _ in range(2)] for _ in range(2)]
        self.accumulators[0][0][1][0] = RESET_TAP << ACC_SHIFT
        self.accumulators[1][1][1][0] = RESET_TAP << ACC_SHIFT
        self.coefficients = [[[[0, 0] for _ in range(self.taps)] for _ in range(2)] for _ in range(2)]
        for p in range(2):
            for q in range(2):
                for k in range(self.taps):
                    self._refresh(p, q, k)
        self.updates = 0
        self.active_updates = 0
        self.saturations = 0
        self.spread = 0
        self.candidate_spread = 0
        self.order_faults = 0
        self.enable()

    def enable(self):
        self.line = [[(0, 0)] * 4, [(0, 0)] * 4]
        self.symbol = 0
        self.filled = False
        self.path_metrics = [0] * code4d.STATES
        self.survivors = [0] * code4d.STATES
        self.best_state = 0
        self.steps = 0
        self.recent = deque(maxlen=TENTATIVE_DEPTH)
        self.pending = deque()
        self.outputs = []
        self.tentatives = []
        self.errors = []

    def disable(self):
        while self.pending:
            self._apply(self.pending.popleft()[1])
        self.enable()

    def taps_now(self):
        return [[[tuple(c) for c in self.coefficients[p][q]] for q in range(2)] for p in range(2)]

    def load_taps(self, taps):
        for p in range(2):
            for q in range(2):
                for k in range(self.taps):
                    real, imag = taps[p][q][k]
                    self.accumulators[p][q][k] = [real << ACC_SHIFT, imag << ACC_SHIFT]
                    self._refresh(p, q, k)
        self.pending.clear()

    def _refresh(self, p, q, k):
        acc = self.accumulators[p][q][k]
        coefficient = self.coefficients[p][q][k]
        coefficient[0] = sat7((acc[0] + (1 << (ACC_SHIFT - 1))) >> ACC_SHIFT)
        coefficient[1] = sat7((acc[1] + (1 << (ACC_SHIFT - 1))) >> ACC_SHIFT)

    def _apply(self, increments):
        for p, q, k, delta_re, delta_im in increments:
            acc = self.accumulators[p][q][k]
            for part, delta in ((0, delta_re), (1, delta_im)):
                value = acc[part] + delta
                if value < ACC_LOW:
                    value = ACC_LOW
                    self.saturations += 1
                elif value > ACC_HIGH:
                    value = ACC_HIGH
                    self.saturations += 1
                acc[part] = value
            self._refresh(p, q, k)
        self.updates += 1

    def fir(self):
        outputs = []
        for p in range(2):
            acc_re = 0
            acc_im = 0
            for q in range(2):
                window = self.line[q]
                row = self.coefficients[p][q]
                for k in range(self.taps):
                    tap_re, tap_im = row[k]
                    sample_i, sample_q = window[k]
                    acc_re += tap_re * sample_i - tap_im * sample_q
                    acc_im += tap_re * sample_q + tap_im * sample_i
            outputs.append((sat7((acc_re + 16) >> 5), sat7((acc_im + 16) >> 5)))
        return outputs

    def acs(self, metrics, uncoded):
        pms = self.path_metrics
        svs = self.survivors
        reference = pms[self.best_state]
        relative = [(pm - reference) & PM_MASK for pm in pms]
        new_pms = []
        new_svs = []
        for state in range(code4d.STATES):
            predecessors = code4d.PREDECESSOR[state]
            labels = code4d.BRANCH_LABEL[state]
            best = None
            best_u = 0
            true_best = None
            true_u = 0
            low = None
            high = None
            for u in range(4):
                z = labels[u]
                exact = relative[predecessors[u]] + metrics[z]
                if true_best is None or exact < true_best:
                    true_best = exact
                    true_u = u
                if high is None or exact > high:
                    high = exact
                candidate = (pms[predecessors[u]] + metrics[z]) & PM_MASK
                if best is None or below(candidate, best):
                    best = candidate
                    best_u = u
            low = true_best
            if high - low > self.candidate_spread:
                self.candidate_spread = high - low
            if best_u != true_u:
                self.order_faults += 1
            z = labels[best_u]
            new_pms.append(best)
            new_svs.append(((svs[predecessors[best_u]] << 8) | code4d.entry_of(z, uncoded[z])) & SV_MASK)
        self.path_metrics = new_pms
        self.survivors = new_svs
        best_state = 0
        for state in range(1, code4d.STATES):
            if below(new_pms[state], new_pms[best_state]):
                best_state = state
        self.best_state = best_state
        spread = max((pm - new_pms[best_state]) & PM_MASK for pm in new_pms)
        if spread > self.spread:
            self.spread = spread
        return best_state

    def lms(self, errors, window, half):
        error_i, error_q = errors[half]
        increments = []
        for q in range(2):
            for k in range(self.taps):
                sample_i, sample_q = window[q][k]
                corr_re = error_i * sample_i + error_q * sample_q
                corr_im = error_q * sample_i - error_i * sample_q
                increments.append((half, q, k,
                                   -self.lms_sign * (corr_re << self.step),
                                   -self.lms_sign * (corr_im << self.step)))
        return increments

    def push(self, smp_data, odd, half, line=None):
        symbol = self.symbol
        self.symbol += 1
        if self.delay == CYCLES and line is None:
            raise ValueError("an update delay in cycles needs each symbol's stream line")
        now = line if self.delay == CYCLES else symbol
        while self.pending and self.pending[0][0] <= now:
            self._apply(self.pending.popleft()[1])

        x_on, x_off, y_on, y_off = unpack_symbol(smp_data)
        self.line = [[x_off, x_on] + self.line[0][:2], [y_off, y_on] + self.line[1][:2]]
        if not self.filled:
            self.filled = True
            return None

        y = self.fir()
        metrics, uncoded = subset_metrics(y)
        best_state = self.acs(metrics, uncoded)
        self.steps += 1
        window = [self.line[0][:self.taps], self.line[1][:self.taps]]
        self.recent.append((symbol, y, odd, half, window))
        if self.trace:
            self.outputs.append(y)

        best = self.survivors[best_state]
        if self.steps >= TENTATIVE_DEPTH:
            entry = (best >> (8 * (TENTATIVE_DEPTH - 1))) & 0xFF
            origin, y_old, odd_old, half_old, window_old = self.recent[0]
            point = ideal(entry)
            errors = [(reduce_error(y_old[p][0] - point[p][0]), reduce_error(y_old[p][1] - point[p][1]))
                      for p in range(2)]
            if self.trace:
                self.tentatives.append(entry)
                self.errors.append(errors)
            if odd_old and not self.freeze:
                increments = self.lms(errors, window_old, half_old)
                if self.delay == CYCLES:
                    due = line + STEP_TO_TAP_LINES[line & 1]
                else:
                    due = origin + self.delay
                self.pending.append((due, increments))
                if errors[half_old] != (0, 0):
                    self.active_updates += 1

        if self.steps >= FINAL_DEPTH:
            entry = (best >> (8 * (FINAL_DEPTH - 1))) & 0xFF
            return code4d.decision_of_entry(entry)
        return None
