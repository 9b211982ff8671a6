#!/usr/bin/env python3
# Assisi-HTD reference model

import os
import sys

BANDS = 32
TARGETS = 8
WORDS = 16

CTRL = 0x000
K_REG = 0x001
RX_THRESHOLD = 0x002
STATUS = 0x003
DROPS = 0x004
RESULTS = 0x005
MATRIX_INDEX = 0x006
MATRIX_DATA = 0x007
TARGET_THRESHOLD = 0x008
DITHER = 0x010
TARGET_BASE = 0x100
FIFO_PIXELS = 32


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Vector elements

def norm16(v):
    n = max(0, abs(v).bit_length() - 15)
    if n == 0:
        return v, 0
    return min(32767, (v + (1 << (n - 1))) >> n), n


# Scalar floats

ZERO = (0, 0)


def f_check(a):
    m, x = a
    if m == 0:
        check(x == 0, "zero float with exponent %d" % x)
        return a
    check(m >> 23 == 1, "float mantissa not normalized: %#x" % m)
    check(-512 <= x <= 511, "float exponent %d outside 10 bits" % x)
    return a


def to_F(n):
    check(n >= 0, "to_F of a negative integer")
    if n == 0:
        return ZERO
    b = n.bit_length()
    if b >= 24:
        return f_check((n >> (b - 24), b - 24))
    return f_check((n << (24 - b), b - 24))


def f_mul(a, c):
    if a[0] == 0 or c[0] == 0:
        return ZERO
    p = a[0] * c[0]
    if p >> 47:
        return f_check((p >> 24, a[1] + c[1] + 24))
    return f_check((p >> 23, a[1] + c[1] + 23))


def f_add(a, c):
    if c[0] == 0:
        return a
    if a[0] == 0:
        return c
    if c[1] > a[1]:
        a, c = c, a
    t = a[0] + (c[0] >> min(24, a[1] - c[1]))
    if t >> 24:
        return f_check((t >> 1, a[1] + 1))
    return f_check((t, a[1]))


def f_ge(a, c):
    if c[0] == 0:
        return True
    if a[0] == 0:
        return False
    if a[1] != c[1]:
        return a[1] > c[1]
    return a[0] >= c[0]


def f_lt(a, c):
    return not f_ge(a, c)


def f_max(a, c):
    return a if f_ge(a, c) else c


def f_sub0(a, c):
    if f_ge(c, a):
        return ZERO
    if c[0] == 0:
        return a
    t = a[0] - (c[0] >> min(24, a[1] - c[1]))
    shift = 24 - t.bit_length()
    return f_check((t << shift, a[1] - shift))


def f_scale(a, n):
    if a[0] == 0:
        return ZERO
    return f_check((a[0], a[1] + n))


def f_recip(a):
    check(a[0] != 0, "reciprocal of zero")
    i = (a[0] >> 15) & 0xFF
    y0 = (1 << 26) // (513 + 2 * i)
    h = (1 << 41) - a[0] * y0
    y1 = (y0 * h) >> 33
    if y1 >> 23:
        return f_check((y1, -47 - a[1]))
    return f_check((2 * y1, -48 - a[1]))


def f_score(a):
    m, x = a
    if m == 0:
        return 0
    value = m << x if x >= 0 else m >> -x
    return min(65535, value)


def f_value(a):
    return a[0] * 2.0 ** a[1]


def LAM(k):
    return ((1 << 24) - (1 << (24 - k)), -24)


def LINV(k):
    return ((1 << (23 + k)) // ((1 << k) - 1), -23)


ONE = (1 << 23, -23)


# Pixel framing

class Fifo:
    def __init__(self):
        self.reset()

    def reset(self):
        self.dropping = True
        self.words = []
        self.drops = 0

    def push(self, last, data):
        if self.dropping:
            if last:
                self.dropping = False
            return None
        self.words.append(data & 0xFFFFFFFF)
        index = len(self.words) - 1
        if index < 15:
            if last:
                self.words = []
                self.drops = min(65535, self.drops + 1)
            return None
        words = self.words
        self.words = []
        if not last:
            self.dropping = True
            self.drops = min(65535, self.drops + 1)
            return None
        pixel = []
        for word in words:
            pixel.append(word & 0xFFFF)
            pixel.append(word >> 16)
        return pixel


def pixel_beats(pixel):
    beats = []
    for w in range(WORDS):
        word = (pixel[2 * w] & 0xFFFF) | ((pixel[2 * w + 1] & 0xFFFF) << 16)
        beats.append((1 if w == WORDS - 1 else 0, word))
    return beats


# Mean tracker

class MeanTracker:
    def __init__(self, dither=True):
        self.dither = dither
        self.start()

    def start(self):
        self.means = None
        self.lfsr = 1

    def sample(self, pixel, k, amplitude=0):
        if self.means is None:
            self.means = [x << 14 for x in pixel]
        samples = []
        for w in range(WORDS):
            self.lfsr = (self.lfsr >> 1) ^ (0x80200003 if self.lfsr & 1 else 0)
            for half in range(2):
                b = 2 * w + half
                diff = (pixel[b] << 14) - self.means[b]
                dither = (1 if (self.lfsr >> half) & 1 else -1) if self.dither else 0
                samples.append(sat(((diff + (1 << 13)) >> 14) + (dither << amplitude), 16))
                self.means[b] += diff >> k
                check(0 <= self.means[b] < (1 << 30), "mean outside 30 bits")
        return samples


# Pass-level detector

class Held:
    """The pixel whose product was accumulated and whose update is due."""

    def __init__(self, u, e, ef, s, k, nu, weight, fault, count):
        self.u = u
        self.e = e
        self.ef = ef
        self.s = s
        self.k = k
        self.nu = nu
        self.weight = weight
        self.fault = fault
        self.count = count


class Detector:
    def __init__(self, ram, cap=True):
        self.ram = ram
        self.cap = cap
        self.Q = [[0] * BANDS for _ in range(BANDS)]
        self.tau = ZERO
        self.nu = ZERO
        self.weight = ZERO
        self.fault = False
        self.D = [ZERO] * TARGETS
        self.valid = [False] * TARGETS
        self.held = None
        self.next_sh = 0
        self.updates = 0
        self.passes = 0
        self.count = 0
        self.tbuf = None
        self.loaded = None
        self.now = 0
        self.last_write = [-1] * TARGETS
        self.hooks = {}
        self.observers = []
        self.clamps = 0
        self.saturations = 0

    # Start and initialization pass

    def start(self, k):
        self.Q = [[(1 << 29) if i == j else 0 for j in range(BANDS)] for i in range(BANDS)]
        self.tau = f_mul(LAM(k), (1 << 23, 22))
        self.nu = (1 << 23, -68)
        self.weight = ZERO
        self.fault = False
        self.D = [ZERO] * TARGETS
        self.valid = [False] * TARGETS
        self.held = None
        self.next_sh = self.block_step(1 << 29)
        self.updates = 0
        self.passes = 0
        self.count = 0
        self.tbuf = None
        self.now += 1

    @staticmethod
    def block_step(largest):
        if largest >= (1 << 30):
            return -1
        if largest == 0:
            return 0
        return min(7, 29 - (largest.bit_length() - 1))

    # Target RAM writes and buffer loads

    def target_write(self, address, data):
        self.ram[address] = data & 0xFFFFFFFF
        q = address >> 5
        self.now += 1
        self.last_write[q] = self.now
        self.valid[q] = False

    def target_word(self, q, b):
        word = self.ram[32 * q + b]
        check(word is not None, "target %d band %d used before it was written" % (q, b))
        return signed(word, 16)

    def load_buffer(self, q):
        self.now += 1
        self.loaded = (q, [self.target_word(q, b) for b in range(BANDS)], self.now)

    def run_hooks(self, pixel, phase):
        for hook in self.hooks.pop((pixel, phase), []):
            hook()

    # Scores and result beat

    def scores(self, held, thresholds):
        rx_threshold, target_thresholds = thresholds
        rx = f_score(f_scale(f_mul(f_mul(held.ef, held.nu), held.weight), 4))
        settled = held.weight[0] != 0 and held.weight[1] + 23 >= held.k - 1
        c2 = []
        marks = []
        for q in range(TARGETS):
            c = 0
            for i in range(BANDS):
                m, x = held.u[i]
                c += self.target_word(q, i) * (m << x)
            cf = to_F(abs(c))
            c2.append(f_mul(cf, cf))
            if self.D[q][0] == 0 or c <= 0:
                marks.append(0)
            else:
                ratio = f_mul(f_mul(f_mul(c2[q], held.nu), held.weight), f_recip(self.D[q]))
                marks.append(f_score(f_scale(ratio, 4)))
        hits = 0
        best = 0
        best_score = 0
        found = False
        for q in range(TARGETS):
            if not self.valid[q]:
                continue
            if settled and marks[q] > target_thresholds[q]:
                hits |= 1 << q
            if not found or marks[q] > best_score:
                best, best_score, found = q, marks[q], True
        beat = rx | (int(settled and rx > rx_threshold) << 16) | (hits << 17) | (best << 25)
        beat |= (int(settled) << 28) | (int(held.fault) << 29)
        beat |= (best_score << 32) | ((held.count & 0xFFFF) << 48)
        return beat, c2, marks

    # One pass over the matrix

    def run_pass(self, kind, k, samples, thresholds, emit):
        check(kind in ("prime", "update", "drain"), "unknown pass kind")
        held = self.held
        updating = kind != "prime"
        check(updating == (held is not None), "pass kind does not match the held pixel")
        check((samples is None) == (kind == "drain"), "drain passes take no samples")
        sh = self.next_sh
        load_q = (self.updates + (1 if updating else 0)) % TARGETS

        # Order the buffer load and the hit test
        buffer = self.tbuf
        pixel = held.count if updating else None
        self.run_hooks(pixel, "start")
        c2 = None
        marks = None
        hit_first = (pixel, "after_hit") in self.hooks
        if not hit_first:
            self.load_buffer(load_q)
            self.run_hooks(pixel, "after_load")
        if updating:
            beat, c2, marks = self.scores(held, thresholds())
            emit(beat, marks)
        self.run_hooks(pixel, "after_hit")
        if hit_first:
            self.load_buffer(load_q)
            self.run_hooks(pixel, "after_load")

        # Form the row scalars
        if updating:
            s = held.s
            u = held.u
        else:
            s = ZERO
            u = [(0, 0)] * BANDS
        u_m = [m for m, _ in u]
        u_x = [x for _, x in u]
        g_m = []
        g_x = []
        for i in range(BANDS):
            m, n = norm16(s[0] * u_m[i])
            g_m.append(m)
            g_x.append(s[1] + u_x[i] + n)

        # Stream the matrix
        reseed = buffer[1] if updating else None
        if updating:
            check(buffer[0] == self.updates % TARGETS, "buffer holds the wrong target")
        largest = 0
        v = [0] * BANDS
        w = [0] * BANDS
        Q = self.Q
        lo = -(1 << 31)
        hi = (1 << 31) - 1
        for i in range(BANDS):
            row = Q[i]
            new = [0] * BANDS
            for j in range(BANDS):
                if s[0] == 0:
                    y = row[j]
                else:
                    if j >= i:
                        p = g_m[i] * u_m[j]
                        X = g_x[i] + u_x[j]
                    else:
                        p = u_m[i] * g_m[j]
                        X = u_x[i] + g_x[j]
                    if X > 4:
                        X = 4
                        self.clamps += 1
                    elif X < -32:
                        X = -32
                    if X >= 0:
                        y = row[j] - (p << X)
                    else:
                        y = row[j] - ((p + (1 << (-X - 1))) >> -X)
                z = y << sh if sh >= 0 else (y + 1) >> 1
                if z > hi or z < lo:
                    z = hi if z > hi else lo
                    self.saturations += 1
                new[j] = z
                if z > largest:
                    largest = z
                elif -z > largest:
                    largest = -z
            Q[i] = new
            if samples is not None:
                v[i] = sum(a * b for a, b in zip(new, samples))
            if reseed is not None:
                w[i] = sum(a * b for a, b in zip(new, reseed))

        # Check symmetry and flag the diagonal and the common-mode sum
        for i in range(BANDS):
            for j in range(i):
                check(Q[i][j] == Q[j][i], "Q(%d,%d) differs from Q(%d,%d)" % (i, j, j, i))
        if any(Q[i][i] <= 0 for i in range(BANDS)) or sum(map(sum, Q)) <= 0:
            self.fault = True

        # Update or scale the denominators
        before = list(self.D)
        reseeded = None
        total = None
        if updating:
            for q in range(TARGETS):
                self.D[q] = f_scale(f_sub0(self.D[q], f_mul(s, c2[q])), sh)
            q = self.updates % TARGETS
            total = sum(a * b for a, b in zip(reseed, w))
            check(abs(total) < (1 << 73), "reseed sum outside 74 bits")
            self.D[q] = to_F(max(0, total))
            self.valid[q] = buffer[2] > self.last_write[q]
            reseeded = q
            self.updates += 1
        else:
            self.D = [f_scale(d, sh) for d in self.D]

        # Apply the forgetting to tau, nu and the weight
        skip = kind == "prime" or f_lt(f_scale(held.ef, 16), self.tau)
        tau = self.tau if skip else f_mul(self.tau, LAM(k))
        nu = self.nu if skip else f_mul(self.nu, LINV(k))
        self.tau = f_scale(tau, sh)
        self.nu = f_scale(nu, -sh)
        if updating:
            weight = self.weight if skip else f_mul(self.weight, LAM(k))
            self.weight = f_add(weight, ONE)

        # Form the next pixel's product and reciprocal
        # The reciprocal takes tau after this pass's forgetting, since s weighs the next update
        # against the matrix that this pass has just written.
        if samples is not None:
            u_next = [norm16(value) for value in v]
            raw = sum(r * (m << x) for r, (m, x) in zip(samples, u_next))
            if raw < 0:
                self.fault = True
            e = max(0, raw)
            ef = to_F(e)
            if self.cap:
                base = f_max(self.tau, f_scale(ef, -10))
            else:
                base = self.tau
            s_next = f_recip(f_add(base, ef))
            self.held = Held(u_next, e, ef, s_next, k, self.nu, self.weight, self.fault, self.count)
            self.count += 1
        else:
            raw = None
            self.held = None

        self.next_sh = self.block_step(largest)
        self.tbuf = self.loaded
        self.passes += 1
        self.trace = dict(kind=kind, sh=sh, s=s, held=held, c2=c2, marks=marks, skip=skip,
                          samples=samples, largest=largest, before=before, reseeded=reseeded, raw=raw, total=total)
        for observer in self.observers:
            observer(self)
        self.run_hooks(pixel, "end")


# Block with registers

class Block:
    def __init__(self, dither=True, cap=True):
        self.ram = [None] * 256
        self.mean = MeanTracker(dither)
        self.detector = Detector(self.ram, cap=cap)
        self.fifo = Fifo()
        self.results = []
        self.marks = []
        self.first_result = 0
        self.reset_core()

    def reset_core(self):
        self.run = 0
        self.running = False
        self.stopping = False
        self.restart = False
        self.k = 6
        self.dither = 0
        self.rx_threshold = 0xFFFF
        self.target_thresholds = [0xFFFF] * TARGETS
        self.matrix_index = 0
        self.result_count = 0
        self.fifo.reset()
        self.pending = []
        self.detector.held = None
        self.detector.hooks = {}
        self.detector.valid = [False] * TARGETS
        self.detector.fault = False

    def thresholds(self):
        return self.rx_threshold, list(self.target_thresholds)

    def emit(self, beat, marks):
        self.results.append(beat)
        self.marks.append(marks)
        self.result_count = (self.result_count + 1) & 0xFFFFFFFF

    # Pixel stream

    def beat(self, last, data):
        pixel = self.fifo.push(last, data)
        if pixel is not None:
            self.pending.append(pixel)
            check(self.running or len(self.pending) <= FIFO_PIXELS, "FIFO overflows while the detector is stopped")
        return pixel is not None

    def step(self):
        """Run the next prime or update pass; False when none can run."""
        if not self.running or not self.pending:
            return False
        self.take()
        if self.stopping:
            self.stop(ahead=True)
        return True

    def take(self):
        pixel = self.pending.pop(0)
        samples = self.mean.sample(pixel, self.k, self.dither)
        kind = "prime" if self.detector.held is None else "update"
        self.detector.run_pass(kind, self.k, samples, self.thresholds, self.emit)

    def process(self):
        while self.step():
            pass

    def process_until(self, results):
        while len(self.results) < results and self.step():
            pass
        return len(self.results) >= results

    def drain(self):
        if self.running and self.detector.held is not None:
            self.detector.run_pass("drain", self.k, None, self.thresholds, self.emit)

    def quiet(self):
        self.process()
        self.drain()
        check(self.running or len(self.pending) <= FIFO_PIXELS, "FIFO overflows while the detector is stopped")

    def stop(self, ahead=False):
        """Finish the pixels that the mean tracker has taken, then go idle.

        With ahead, RUN was cleared inside a pass of a stream. The mean tracker
        began the pixel for the next pass at the start of that pass, as soon as
        a sample array came free, so that pixel is updated before the drain.
        """
        if ahead and self.pending:
            self.take()
        self.drain()
        self.running = False
        self.stopping = False
        check(len(self.pending) <= FIFO_PIXELS, "more pixels wait after the stop than the FIFO holds")

        # Run a start that was written during the stop, and stop it again if RUN fell since
        if self.restart:
            self.restart = False
            self.start()
            if not self.run:
                self.stop()

    # Register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            run = data & 1
            if self.stopping:
                self.restart |= bool(run and not self.run)
            elif run and not self.run:
                self.start()
            elif not run and self.run:
                self.stop()
            self.run = run
        elif address == K_REG:
            self.k = min(12, max(6, data & 0xF))
        elif address == DITHER:
            self.dither = data & 0x7
        elif address == RX_THRESHOLD:
            self.rx_threshold = data & 0xFFFF
        elif address == MATRIX_INDEX:
            self.matrix_index = data & 0x3FF
        elif TARGET_THRESHOLD <= address < TARGET_THRESHOLD + TARGETS:
            self.target_thresholds[address - TARGET_THRESHOLD] = data & 0xFFFF
        elif TARGET_BASE <= address < TARGET_BASE + 256:
            self.detector.target_write(address - TARGET_BASE, data)

    def start(self):
        self.running = True
        self.stopping = False
        self.mean.start()
        self.detector.start(self.k)
        self.result_count = 0
        self.first_result = len(self.results)

    def status(self):
        busy = int(self.detector.held is not None)
        valid = sum(1 << q for q in range(TARGETS) if self.detector.valid[q])
        fault = int(self.detector.fault)
        level = len(self.pending)
        return int(self.running) | (busy << 1) | (fault << 2) | (level << 8) | (valid << 16)

    def read(self, address):
        if address == CTRL:
            return self.run
        if address == K_REG:
            return self.k
        if address == DITHER:
            return self.dither
        if address == RX_THRESHOLD:
            return self.rx_threshold
        if address == STATUS:
            return self.status()
        if address == DROPS:
            return self.fifo.drops
        if address == RESULTS:
            return self.result_count
        if address == MATRIX_INDEX:
            return self.matrix_index
        if address == MATRIX_DATA:
            i, j = divmod(self.matrix_index, BANDS)
            return self.detector.Q[i][j] & 0xFFFFFFFF
        if TARGET_THRESHOLD <= address < TARGET_THRESHOLD + TARGETS:
            return self.target_thresholds[address - TARGET_THRESHOLD]
        if TARGET_BASE <= address < TARGET_BASE + 256:
            word = self.ram[address - TARGET_BASE]
            check(word is not None, "read of an unwritten target word")
            return word
        return 0

    def during(self, pixel, phase, address, data):
        """Land a register write inside the pass that updates pixel (counted from the start).

        phase is start (before the buffer load and the hit test), after_load, after_hit
        (the hit test first, then the write, then the load) or end.
        """
        check(phase in ("start", "after_load", "after_hit", "end"), "unknown phase")
        check(self.detector.held is None or pixel >= self.detector.held.count, "pass already done")
        if address == CTRL and not data & 1:
            action = self.request_stop
        else:
            action = lambda: self.write(address, data)
        self.detector.hooks.setdefault((pixel, phase), []).append(action)

    def request_stop(self):
        self.run = 0
        self.stopping = True


# Read register masks

READ_MASKS = {CTRL: 0x1, K_REG: 0xF, RX_THRESHOLD: 0xFFFF, STATUS: 0x00FF3F07,
              DROPS: 0xFFFF, RESULTS: 0xFFFFFFFF, MATRIX_INDEX: 0x3FF, MATRIX_DATA: 0xFFFFFFFF,
              DITHER: 0x7}


def read_mask(address):
    if address in READ_MASKS:
        return READ_MASKS[address]
    if TARGET_THRESHOLD <= address < TARGET_THRESHOLD + TARGETS:
        return 0xFFFF
    return 0xFFFFFFFF


# Replay of a generated case

def load_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def load_script(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                lines.append(line.split())
    return lines


def replay(folder):
    """Run a case folder's beats and script through the model, with nominal timing."""
    beats = load_hex(os.path.join(folder, "beats.hex"))
    script = load_script(os.path.join(folder, "script.txt"))
    expect = load_hex(os.path.join(folder, "expect.hex"))
    mask = load_hex(os.path.join(folder, "mask.hex"))
    check(len(expect) == len(mask), "expect.hex and mask.hex differ in length")
    block = Block()
    position = 0
    failures = []
    reads = 0

    def advance(limit):
        nonlocal position
        while position < limit:
            word = beats[position]
            block.beat(word >> 32, word & 0xFFFFFFFF)
            position += 1

    stops = [len(beats)] * (len(script) + 1)
    for index in range(len(script) - 1, -1, -1):
        fields = script[index]
        stops[index] = stops[index + 1] if fields[0] == "result" else int(fields[1])

    def compare(address, value, want, keep):
        if (value ^ want) & keep:
            failures.append("read %03x gives %08x, script expects %08x" % (address, value, want))

    for index, fields in enumerate(script):
        trigger, n, action = fields[0], int(fields[1]), fields[2]
        values = [int(a, 16) for a in fields[3:]]
        inside = None
        if trigger == "beat":
            advance(n)
        elif trigger == "quiet":
            advance(n)
            block.quiet()
        elif trigger == "result":
            advance(stops[index])
            check(block.process_until(n + 1), "result %d never comes" % n)
            inside = n + 1 - block.first_result
        else:
            raise ModelError("unknown trigger " + trigger)

        if action == "write" and inside is not None:
            block.during(inside, "after_load", values[0], values[1])
        elif action == "write":
            block.write(values[0], values[1])
        elif action in ("read", "readm"):
            keep = values[2] if action == "readm" else 0xFFFFFFFF
            compare(values[0], block.read(values[0]), values[1], keep)
            reads += 1
        elif action in ("reset_core", "reset_both"):
            block.quiet()
            block.reset_core()
        elif action not in ("end", "segment", "tready", "valid", "reset_reg"):
            raise ModelError("unknown action " + action)
        if action == "end":
            advance(len(beats))
            block.quiet()

    if len(block.results) != len(expect):
        failures.append("model gives %d results, expect.hex has %d" % (len(block.results), len(expect)))
    for index, (got, want, keep) in enumerate(zip(block.results, expect, mask)):
        if (got ^ want) & keep:
            failures.append("result %d: model %016x, expect %016x under %016x" % (index, got, want, keep))
    return len(block.results), reads, failures


def main(arguments):
    if not arguments:
        print("usage: htd_model.py CASE_FOLDER ...")
        return 2
    status = 0
    for folder in arguments:
        results, reads, failures = replay(folder)
        name = os.path.basename(os.path.normpath(folder))
        print("%-18s %6d results %6d reads %s" % (name, results, reads, "PASS" if not failures else "FAIL"))
        for failure in failures[:10]:
            print("  " + failure)
        if failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
