"""Bit-exact, cycle-level reference model of dbf_top, written from the
specification and the interface description."""

import bisect
import pathlib
import re
import sys
from collections import deque

MODEL_DIR = pathlib.Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import gen_tables  # noqa: E402


def read_package(path):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    values = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(expr.replace("/", "//"), {"__builtins__": {}}, dict(values)))
    return values


PKG = read_package(ROOT / "rtl" / "dbf_pkg.sv")

TILES = PKG["TILES"]
ELEMENTS = PKG["ELEMENTS"]
BEAMS = PKG["BEAMS"]
CHANNELS = PKG["CHANNELS"]
FRAME = PKG["FRAME_CYCLES"]
SLOT = PKG["SLOT_CYCLES"]
ALIGN_WRITE_CYCLE = PKG["ALIGN_WRITE_CYCLE"]
FRAME_AT_TILE0 = PKG["FRAME_AT_TILE0"]
INGRESS_TO_TICK = PKG["INGRESS_TO_TICK"]
EGRESS_PIPE = PKG["EGRESS_PIPE"]
APPLY_MARKER_FRAMES = PKG["APPLY_MARKER_FRAMES"]
ALIGN_DEPTH = PKG["ALIGN_DEPTH"]

# the ring path's four stages and the station of each hop are the specification's
TILE_PASS = 4
HOP = TILE_PASS + 1
SAMPLE_STAGE = PKG["SAMPLE_PIPE"]
RESET_RELEASE = PKG["RESET_RELEASE"]
FIFO_WORDS = PKG["FIFO_DEPTH"]
FIFO_ENTRY = PKG["FIFO_ENTRY"]
TICK_LEAD = PKG["TICK_LEAD"]
# the package states the relock's emptying of the FIFO at t - 2 in words, not as a constant
RELOCK_LEAD = 2
assert TICK_LEAD <= RELOCK_LEAD
FABRIC_RESET_RELEASE = PKG["FABRIC_RESET_RELEASE"]
HEAD_FIRST_TICK = PKG["HEAD_FIRST_TICK"]

HB_TAPS = PKG["HB_TAPS"]
PAIRS = (HB_TAPS + 1) // 4
COEFFICIENTS = gen_tables.pair_coefficients(HB_TAPS)
CENTRE = gen_tables.COEF_ONE // 2
QUARTER = gen_tables.nco_quarter()

MASK32 = (1 << 32) - 1
EGRESS_AFTER_TICK = FRAME_AT_TILE0 + HOP * (TILES - 1) + TILE_PASS + EGRESS_PIPE

# a window of open content reaches the baseband through the comb memory and the half-band history
TAINT_WINDOWS = 2 * PAIRS + 3

# margins for events that cross between the clock domains, in sample cycles
CROSSING_BEFORE = 16
CROSSING_AFTER = 12


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def nco(phase):
    quadrant = (phase >> 30) & 3
    address = (phase >> (30 - PKG["NCO_TABLE_BITS"])) & 255
    direct = QUARTER[address]
    mirror = QUARTER[255 - address]
    if quadrant == 0:
        return mirror, direct
    if quadrant == 1:
        return -direct, mirror
    if quadrant == 2:
        return -mirror, -direct
    return direct, -mirror


def mix(value):
    value = (value ^ (value >> 16)) & MASK32
    value = (value * 0x7FEB352D) & MASK32
    value = (value ^ (value >> 15)) & MASK32
    value = (value * 0x846CA68B) & MASK32
    return (value ^ (value >> 16)) & MASK32


# stimulus, mirrored by the testbench

class Stimulus:
    """Per-element tones, hashed noise and DC for the sample words, and hashed
    partial sums for ring ingress, all functions of the cycle number."""

    def __init__(self, seed=1, ingress_seed=7, ingress_shift=4, ingress_mode=0):
        self.seed = seed
        self.ingress_seed = ingress_seed
        self.ingress_shift = ingress_shift
        self.ingress_mode = ingress_mode
        self.tone_step = [[0] * ELEMENTS for _ in range(TILES)]
        self.tone_phase = [[0] * ELEMENTS for _ in range(TILES)]
        self.amplitude = [[0] * ELEMENTS for _ in range(TILES)]
        self.noise = [[0] * ELEMENTS for _ in range(TILES)]
        self.dc = [[0] * ELEMENTS for _ in range(TILES)]

    def sample(self, tile, element, cycle):
        phase = (self.tone_step[tile][element] * cycle + self.tone_phase[tile][element]) & MASK32
        tone = (nco(phase)[1] * self.amplitude[tile][element]) >> 15
        hashed = mix((cycle * 32 + tile * 4 + element + self.seed) & MASK32)
        noise = (wrap(hashed & 0xFFF, 12) * self.noise[tile][element]) >> 11
        return saturate(tone + noise + self.dc[tile][element], 12)

    def ingress_sum(self, frame_number, beam, extra=False):
        key = (frame_number * 16 + beam * 2 + self.ingress_seed + (0x55555555 if extra else 0)) & MASK32
        first = mix(key)
        second = mix((key + 1) & MASK32)
        if self.ingress_mode == 1:
            real = (1 << 23) - 1 - (first & 0xFF) if first >> 31 else -(1 << 23) + (first & 0xFF)
            imag = (1 << 23) - 1 - (second & 0xFF) if second >> 31 else -(1 << 23) + (second & 0xFF)
        else:
            real = wrap(first, 24) >> self.ingress_shift
            imag = wrap(second, 24) >> self.ingress_shift
        return real, imag

    def words(self):
        """Parameter words in the order that the testbench reads them."""
        out = [self.seed, self.ingress_seed, self.ingress_shift, self.ingress_mode]
        for tile in range(TILES):
            for element in range(ELEMENTS):
                out += [self.tone_step[tile][element], self.tone_phase[tile][element],
                        self.amplitude[tile][element] & MASK32, self.noise[tile][element] & MASK32,
                        self.dc[tile][element] & MASK32]
        return out


# downconversion

class Downconverter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.step = 0
        self.count = 0
        self.integrators = [[0, 0, 0] for _ in range(CHANNELS)]
        self.combs = [[0, 0, 0] for _ in range(CHANNELS)]
        self.outputs = []
        self.history_a = [deque([0] * PAIRS, maxlen=PAIRS) for _ in range(CHANNELS)]
        self.history_b = [deque([0] * (2 * PAIRS), maxlen=2 * PAIRS) for _ in range(CHANNELS)]
        self.taint = 0

    def load(self, step, phase):
        self.step = step & MASK32
        self.phase = phase & MASK32

    def word(self, samples):
        cosine, sine = nco(self.phase)
        self.phase = (self.phase + self.step) & MASK32
        bits = PKG["CIC_WIDTH"]
        for element, sample in enumerate(samples):
            for channel, mixed in ((2 * element, (sample * cosine) >> PKG["MIX_SHIFT"]),
                                   (2 * element + 1, (sample * -sine) >> PKG["MIX_SHIFT"])):
                assert -(1 << 15) <= mixed < (1 << 15)
                first, second, third = self.integrators[channel]
                self.integrators[channel] = [wrap(first + mixed, bits), wrap(second + first, bits),
                                             wrap(third + second, bits)]
        if self.count == PKG["CIC_DECIMATION"] - 1 and len(self.outputs) < 2:
            outputs = []
            for channel in range(CHANNELS):
                value = self.integrators[channel][2]
                previous = self.combs[channel]
                first = wrap(value - previous[0], bits)
                second = wrap(first - previous[1], bits)
                third = wrap(second - previous[2], bits)
                self.combs[channel] = [value, first, second]
                outputs.append(third >> PKG["HB_IN_SHIFT"])
            self.outputs.append(outputs)
        self.count = (self.count + 1) % PKG["CIC_DECIMATION"]

    def quiet(self):
        return (all(v == 0 for row in self.integrators for v in row)
                and all(v == 0 for row in self.combs for v in row)
                and all(v == 0 for row in self.history_b for v in row)
                and all(v == 0 for row in self.history_a for v in row)
                and all(v == 0 for row in self.outputs for v in row))

    def close_window(self):
        """Ends the window at a tick and returns the baseband word. A window
        without an A or a B output leaves that history as it is."""
        if self.outputs:
            for channel in range(CHANNELS):
                self.history_a[channel].appendleft(self.outputs[0][channel])
        if len(self.outputs) > 1:
            for channel in range(CHANNELS):
                self.history_b[channel].appendleft(self.outputs[1][channel])
        word = []
        for channel in range(CHANNELS):
            b = self.history_b[channel]
            total = sum(COEFFICIENTS[j] * (b[j] + b[2 * PAIRS - 1 - j]) for j in range(PAIRS))
            total += CENTRE * self.history_a[channel][PAIRS - 1]
            shift = PKG["HB_OUT_SHIFT"]
            word.append(saturate((total + (1 << (shift - 1))) >> shift, PKG["BASEBAND_WIDTH"]))
        self.outputs = []
        self.count = 0
        tainted = self.taint > 0
        if self.taint:
            self.taint -= 1
        return [(word[2 * e], word[2 * e + 1]) for e in range(ELEMENTS)], tainted


def contributions(word, weights):
    """Eight complex contributions from an alignment word and one weight bank;
    None where a weight is not known."""
    out = []
    for beam in range(BEAMS):
        real = 0
        imag = 0
        for element in range(ELEMENTS):
            weight = weights[beam * ELEMENTS + element]
            if weight is None:
                return None
            xi, xq = word[element]
            wi, wq = weight
            real += xi * wi - xq * wq
            imag += xi * wq + xq * wi
        out.append((real >> PKG["MAC_SHIFT"], imag >> PKG["MAC_SHIFT"]))
    return out


# timing derived from the package

def read_offset(tile):
    return FRAME_AT_TILE0 + 1 + HOP * tile


def newest_lag(tile):
    """Frames between the frame whose start makes the read and the window of
    the newest word written before it, with a regular 32-cycle tick."""
    read = 10 * FRAME + read_offset(tile)
    newest = None
    for window in range(12):
        write = (window + 2) * FRAME + ALIGN_WRITE_CYCLE
        if write == read:
            write += 1
        if write < read:
            newest = window
    return 10 - newest


def aligned_delays(base=0):
    lags = [newest_lag(k) for k in range(TILES)]
    return [base + max(lags) - lag for lag in lags]


def startup_frames(tile, delay, after="reset"):
    """Frames from the first tick after a sample reset, or from the apply
    tick that raised the enable, to the tile's first live frame, when a
    marker has already selected a bank."""
    first_window = -2 if after == "enable" else 0
    for frame in range(1, 300):
        read = (frame - 1) * FRAME + read_offset(tile)
        written = 0
        for window in range(first_window, frame + 2):
            write = (window + 2) * FRAME + ALIGN_WRITE_CYCLE
            if write == read:
                write += 1
            if write < read:
                written += 1
        if written >= delay + 1:
            return frame
    return None


def collision_tiles():
    return [k for k in range(TILES) if (read_offset(k) - ALIGN_WRITE_CYCLE) % FRAME == 0]


# the chip

BUS_START = 3
# on an idle bus the testbench places the address phase of a transfer 1 to 4 cycles after its
# command's cycle, and an exact transfer in the command's cycle itself
ADDRESS_PHASE = (1, 4)
WRITE_CYCLES = 2.5
SINGLE_CYCLES = 7.5
READ_CYCLES = 12.5
TIMED_SLACK = 8
FABRIC_PERIOD = 2.5
STATUS_LAG = 24
PROCESS_DELAY = CROSSING_AFTER + 1
# the sample side sees a fabric reset through the fabric side's first synchronizer and its own,
# which a fall this many cycles before the rise of a sample reset reaches in time
SETTINGS_FABRIC_SEEN = 6
# an apply of open outcome has landed or been dropped within this many frames
OPEN_APPLY_FRAMES = 6

# the apply handshake, in sample cycles after the address phase of the APPLY write: the sample
# side sees the request, and later the commit flag, within these bounds, and the first tick that
# may serve the apply comes one frame after the flag is seen
REQUEST_SEEN = (1, CROSSING_AFTER)
COMMIT_SEEN = (19, 23)
# an apply written while the sample domain is in reset: the flag is seen after the cycle in which
# the top's sample logic leaves reset
RESET_COMMIT_SEEN = (12, 15)
# An APPLY whose address phase comes less than this after the landing of the one before may be
# dropped while busy is still set, or its request may wait for the last acknowledge to fall.
HANDSHAKE_END = 16

# The commit never waits for the configuration bus, so the bounds above hold whatever the traffic.
# A tile transfer that meets the commit waits instead, COMMIT_WAIT fabric cycles, once per apply.
COMMIT_WAIT = 1

# a write reaches the tile's configuration port this many fabric cycles after its address
# phase, and the port drops every weight write in its first PORT_SETTLE cycles after a fabric reset
PORT_LATENCY = (1, 2)
PORT_SETTLE = 4

# what each release shows at its registers; release 1.3 is change request CR-2
RELEASES = {"1.2": {"design_id": 0x0DBF0001, "bus_error": False},
            "1.3": {"design_id": 0x0DBF0002, "bus_error": True}}
RELEASE = "1.3"


class Frame:
    def __init__(self, tick, index, uncertain=False):
        self.tick = tick
        self.index = index
        self.words = []
        self.out = []
        self.uncertain = uncertain
        self.live = 0
        self.tainted = False
        self.marker = None
        self.arm_bank = None

    def egress(self):
        return self.tick + EGRESS_AFTER_TICK


def ring_word(valid, frame, beam, real, imag, offset):
    return {"valid": valid, "frame": frame, "beam": beam, "real": real, "imag": imag,
            "offset": offset}


def frame_start(word):
    return bool(word["valid"] and word["frame"] and word["beam"] == 0)


class Tile:
    def __init__(self, index):
        self.index = index
        self.ddc = Downconverter()
        self.weights = [[None] * 32, [None] * 32]
        self.staged = [0, 0, 0, 0]
        self.dropped = False
        self.dropped_unsure = False
        self.port_cycles = []
        self.port_states = []
        self.live_history = []
        self.reset(-1)

    def reset(self, cycle):
        self.ddc.reset()
        self.shadow = {"enable": 0, "step": 0, "phase": 0, "delay": 0}
        self.memory = []
        self.rise_base = 0
        self.placeholders = 0
        self.writes = {}
        self.windows = {}
        self.read_due = None
        self.read_in_apply = False
        self.pending = None
        self.adding = None
        self.marker_seen = False
        self.frames_seen = 0
        self.markers = {}
        self.flight = []
        self.current_bank = 0
        self.last_change = None
        self.tick_index = -1
        self.sample_pipe = deque([None] * SAMPLE_STAGE)
        self.boundary_word = False
        self.startup_open = False
        self.note_port(cycle, ("reset",))

    def note_port(self, cycle, state):
        if self.port_states and self.port_states[-1] == state:
            return
        if self.port_cycles and self.port_cycles[-1] == cycle:
            self.port_states[-1] = state
            return
        self.port_cycles.append(cycle)
        self.port_states.append(state)

    def port_state(self, cycle):
        """The sample-domain state that the configuration port follows:
        ("run", marker seen since the reset, switch pending, current bank)."""
        pending = (any(bank != self.current_bank for _, bank in self.flight)
                   or (self.last_change is not None and cycle < self.last_change + FRAME))
        return ("run", bool(self.markers), pending, self.current_bank)

    def port_window(self, low, high):
        """Every state that the port may see between two sample cycles."""
        position = bisect.bisect_right(self.port_cycles, low) - 1
        states = [self.port_states[max(position, 0)]]
        position += 1
        while position < len(self.port_cycles) and self.port_cycles[position] <= high:
            states.append(self.port_states[position])
            position += 1
        return states


def port_accepts(state, bank):
    if state[0] == "reset":
        return False
    _, marker_seen, pending, current = state
    return not marker_seen or (not pending and bank != current)


class Chip:
    """Steps the whole chip one sample cycle at a time, driven by the script
    that the testbench executes."""

    def __init__(self, stimulus, script, end, ingress_base=16, release=RELEASE):
        self.registers = RELEASES[release]
        self.stimulus = stimulus
        self.script = sorted(script, key=lambda command: command["cycle"])
        self.end = end
        self.tiles = [Tile(k) for k in range(TILES)]
        self.ingress_base = ingress_base

        self.valid_on = [False] * TILES
        self.valid_parity = [0] * TILES
        self.gate = False
        self.ingress_on = False
        self.marker_period = 0
        self.marker_offset = 0
        self.marker_bank = 0
        self.frame_marker = False
        self.frame_marker_bank = 0
        self.burst = 0

        self.sample_reset = True
        self.reset_spans = [[-1, None]]
        self.fabric_spans = [[-1, None]]
        self.fabric_rise = None
        self.short_reset = None
        self.tick_due = None
        self.leftover = Frame(-1, -1, uncertain=True)
        self.leftovers = []
        self.fabric_stops = []

        self.global_staged = {"control": 0, "pulse": 0}
        self.bank_arm = 0
        self.committed = None
        self.apply_request = None
        self.apply_dropped = False
        self.apply_dropped_unsure = False
        self.open_applies = []
        self.busy_spans = []
        self.automatic_ticks = []
        self.head_markers = []
        self.entry_ticks = []
        self.sticky_events = {"overflow": [], "underflow": []}
        # True, False, or None where an ERROR near the end of a fabric reset leaves it open
        self.bus_error = False

        self.bus_free = 0
        self.commit_windows = []
        self.transfers = deque()
        self.reads = []

        self.ticks = []
        self.frames = []
        self.arrivals = {}
        self.events = []
        self.lock_history = [(-1, False)]
        self.release_history = []
        self.pulse_history = []
        self.tick_log = []
        self.release_cycle = 0
        self.top_reset(-1)

    # records
    def note(self, *event):
        self.events.append(event)

    def set_locked(self, cycle, value):
        if self.lock_history[-1][1] != value:
            self.lock_history.append((cycle, value))
        self.locked = value

    def top_reset(self, cycle):
        self.shadow = {"tick_phase": 0, "chain_head": 0, "pulse": 0}
        self.locked = False
        self.set_locked(cycle, False)
        self.lock_after = None
        self.next_tick = None
        self.last_tick = None
        self.tick_index = -1
        self.fifo = deque()
        self.releasing = None
        self.pending_applies = {}
        self.coming = None
        self.coming_take = None
        self.taint_next = False
        self.frame_count = 0
        self.chain_frame = 0
        self.chain_known = False
        self.uncertain_until = -1
        self.moving_tick = None
        self.relock_tick = None
        self.first_tick_apply = True
        self.tick_now = False
        self.apply_now = None

    def commit(self):
        return {"tiles": [list(tile.staged) for tile in self.tiles],
                "control": self.global_staged["control"], "pulse": self.global_staged["pulse"]}

    def committed_or_zero(self):
        return self.committed or {"tiles": [[0, 0, 0, 0] for _ in range(TILES)], "control": 0, "pulse": 0}

    # main loop
    def run(self):
        pointer = 0
        for cycle in range(self.end):
            self.cycle = cycle
            while pointer < len(self.script) and self.script[pointer]["cycle"] <= cycle:
                self.execute(self.script[pointer])
                pointer += 1
            self.process_transfers(cycle)
            self.step_top(cycle)
            self.step_tiles(cycle)
            if self.short_reset is not None and self.short_reset["acts"] == cycle:
                self.single_cycle_reset(cycle)
        self.finish()
        return self

    def execute(self, command):
        op = command["op"]
        cycle = command["cycle"]
        if op == "sample_reset":
            if command["level"] == 0 and not self.sample_reset and self.single_cycle(command):
                self.short_reset = {"start": cycle, "acts": cycle + RESET_RELEASE}
            elif command["level"] == 0 and not self.sample_reset:
                self.tick_due = self.next_tick
                self.begin_reset(cycle)
                self.reset_spans.append([cycle, None])
            elif command["level"] == 1 and self.sample_reset:
                start = self.reset_spans[-1][0]
                self.end_reset(cycle)
                if cycle - start < 3:
                    self.open_startup(cycle, start + RESET_RELEASE + 2)
        elif op == "fabric_clock":
            self.fabric_clock(cycle, command["on"])
        elif op == "fabric_phase":
            self.fabric_phase(cycle)
        elif op == "fabric_reset":
            # the testbench issues fabric commands one after another, so a reset waits for the bus
            cycle = max(cycle, self.bus_free) + BUS_START
            command["start"] = cycle
            self.transfers.append({"cycle": cycle, "kind": "fabric_reset", "level": command["level"],
                                   "process": cycle + PROCESS_DELAY})
            if command["level"] == 0:
                self.fabric_spans.append([cycle, None])
            else:
                self.fabric_spans[-1][1] = cycle
                self.fabric_rise = cycle
            self.bus_free = cycle
        elif op == "valid":
            for tile in range(TILES):
                if command["mask"] >> tile & 1:
                    self.valid_on[tile] = bool(command["on"])
                    self.valid_parity[tile] = command["parity"]
        elif op == "gate":
            self.gate = bool(command["on"])
        elif op == "ingress":
            self.ingress_on = bool(command["on"])
        elif op == "markers":
            self.marker_period = command["period"]
            self.marker_offset = command["offset"]
        elif op == "marker_bank":
            self.marker_bank = command["bank"]
        elif op == "burst":
            self.burst = command["count"]
        elif op in ("write", "read", "block", "storm", "sequence"):
            self.schedule_bus(command)
        elif op in ("measure", "end", "chain", "landing", "start"):
            pass
        else:
            raise ValueError(op)

    # sample resets
    def begin_reset(self, cycle):
        if self.apply_request is not None and self.apply_request["base_low"] is not None:
            raise ValueError(f"sample reset at {cycle} interrupts an apply in flight, whose outcome is open")
        self.sample_reset = True
        for frame in self.in_flight():
            frame.uncertain = True
        self.arrivals = {}
        if self.releasing is not None:
            self.releasing["frame"].uncertain = True
        for frame in self.frames:
            if frame.egress() + FRAME > cycle:
                frame.uncertain = True
        self.top_reset(cycle)
        for tile in self.tiles:
            tile.reset(cycle)

    def end_reset(self, cycle):
        self.sample_reset = False
        self.reset_spans[-1][1] = cycle
        self.release_cycle = cycle + RESET_RELEASE
        self.lock_after = cycle + RESET_RELEASE
        request = self.apply_request
        if request is not None and request["base_low"] is None:
            self.released_request(request)
        # The top keeps the settings of the last host apply if it still sees commit valid and no
        # fabric reset in the last cycle of its reset. A fabric reset whose edge is not yet
        # processed here is seen in time when it fell early enough, and leaves that open when it
        # fell near the rise.
        for start, _ in self.fabric_spans[1:]:
            if cycle - PROCESS_DELAY <= start <= cycle + 1:
                if start >= cycle - SETTINGS_FABRIC_SEEN:
                    raise ValueError(f"fabric reset at {start} near the end of the sample reset at {cycle}: "
                                     "whether the top keeps its settings is open")
                self.committed = None
        if self.committed is not None:
            control = self.committed["control"]
            self.shadow = {"tick_phase": (control >> 8) & 31, "chain_head": control & 1,
                           "pulse": self.committed["pulse"] & 0xFFFF}
            if self.shadow["chain_head"]:
                self.next_tick = self.release_cycle + HEAD_FIRST_TICK + self.shadow["tick_phase"]
                self.chain_known = True

    def single_cycle(self, command):
        later = [c for c in self.script if c["op"] == "sample_reset" and c["cycle"] > command["cycle"]]
        return bool(later) and later[0]["level"] == 1 and later[0]["cycle"] == command["cycle"] + 1

    def single_cycle_reset(self, cycle):
        """A sample reset of one cycle, acting at the end of this cycle. The
        feed register and the hop stations have no reset, so the word that
        each holds goes on along the ring and passes the later tiles with
        nothing added."""
        start = self.short_reset["start"]
        self.short_reset = None
        held = [(tile, dict(word)) for tile, word in self.arrivals.get(cycle + 1, []) if tile < TILES]
        for _, word in held:
            if frame_start(word):
                raise ValueError(f"single-cycle reset at {start} leaves a frame start in the ring")
        self.tick_due = self.next_tick
        self.begin_reset(cycle)
        self.reset_spans.append([start, start + 1])
        self.end_reset(start + 1)
        self.open_startup(start + 1, cycle + 2)
        for tile, word in held:
            word["known"] = not word["frame_object"].tainted
            word["frame_object"] = self.leftover
            self.send(cycle + 1, tile, word)

    def open_startup(self, rise, last):
        """A reset shorter than three cycles does not stop a tick that reaches
        the tiles from the cycle after it to `last`, because the tick pipeline
        has no reset. The tiles then count one tick more than the top, and
        their frames up to the first live one are open."""
        due = self.tick_due
        if due is not None and rise + RESET_RELEASE <= due <= last:
            for tile in self.tiles:
                tile.startup_open = True
            self.note("startup_open", due)

    def fabric_clock(self, cycle, on):
        """fabric_clk stops low between transfers and runs again; the apply
        handshake waits on the fabric side meanwhile."""
        if not on:
            request = self.apply_request
            queued = [item for item in self.transfers if item["kind"] == "bus"]
            if any(item["write"] and item["addr"] == 0x010 for item in queued):
                request = {"write": queued[0]["cycle"], "commit_high": None}
            if self.bus_free > cycle or (queued and request is None):
                raise ValueError(f"fabric clock stopped at {cycle} during a transfer")
            if request is not None and (request["commit_high"] is None or cycle <= request["commit_high"]):
                raise ValueError(f"fabric clock stopped at {cycle} before the commit of the apply at "
                                 f"{request['write']}, so its landing tick is open")
            self.fabric_stops.append([cycle, None])
            return
        self.fabric_stops[-1][1] = cycle
        self.bus_free = max(self.bus_free, cycle)
        for span in self.busy_spans:
            if span[1] is not None and span[1] >= self.fabric_stops[-1][0]:
                span[1] = cycle + CROSSING_AFTER

    def fabric_phase(self, cycle):
        """The testbench moves the fabric clock against the sample clock by
        stretching one low phase, which would move a transfer or a handshake
        that is under way."""
        if self.bus_free > cycle or self.fabric_stopped(cycle) or self.apply_request is not None:
            raise ValueError(f"fabric clock phase moved at {cycle} during a transfer or an apply")

    def fabric_stopped(self, cycle):
        return any(start <= cycle and (stop is None or cycle < stop) for start, stop in self.fabric_stops)

    # bus timing, as the testbench issues transfers
    def schedule_bus(self, command):
        cycle = command["cycle"]
        start = max(cycle, self.bus_free) + BUS_START
        offset = command.get("after_reset")
        if offset is not None:
            start = self.fabric_rise + int(FABRIC_PERIOD * offset)
        if command.get("timed") and start > cycle + TIMED_SLACK:
            raise ValueError(f"timed command at {cycle} starts at {start}: the bus is still busy")
        if command.get("exact"):
            if self.bus_free > cycle - ADDRESS_PHASE[1]:
                raise ValueError(f"exact command at {cycle}: the bus is still busy")
            start = cycle
        command["start"] = start
        if self.fabric_stopped(start) or any(cycle < begin <= start for begin, _ in self.fabric_stops):
            raise ValueError(f"transfer at {cycle} while fabric_clk is stopped")
        op = command["op"]
        items = []
        if op == "write":
            items.append(dict(write=True, addr=command["addr"], data=command["data"],
                              size=command.get("size", 2), offset=0.0))
            duration = SINGLE_CYCLES
        elif op == "read":
            items.append(dict(write=False, addr=command["addr"], size=command.get("size", 2), offset=0.0,
                              command=command))
            duration = READ_CYCLES
        elif op == "block":
            for position, (addr, data) in enumerate(command["writes"]):
                items.append(dict(write=True, addr=addr, data=data, size=2, offset=WRITE_CYCLES * position,
                                  open_apply=command.get("open_apply", False)))
            duration = WRITE_CYCLES * (len(command["writes"]) + 1)
        elif op == "sequence":
            for position, item in enumerate(command["items"]):
                entry = dict(item)
                entry.setdefault("size", 2)
                entry.setdefault("trans", 2)
                entry.setdefault("data", 0)
                entry["offset"] = WRITE_CYCLES * position
                if not entry["write"]:
                    entry["command"] = item
                items.append(entry)
            duration = WRITE_CYCLES * (len(items) + 3)
        elif op == "storm":
            for position in range(command["count"]):
                address = position % 64
                offset_cycles = WRITE_CYCLES * position
                data = storm_value(command, address, start + offset_cycles)
                items.append(dict(write=True, addr=command["base"] + 0x100 + 4 * address, data=data, size=2,
                                  offset=offset_cycles))
            duration = WRITE_CYCLES * (command["count"] + 1)
        for position, item in enumerate(items):
            item["cycle"] = int(start + item["offset"])
            base = item["cycle"] - BUS_START
            item["address"] = (base + ADDRESS_PHASE[0], base + ADDRESS_PHASE[1])
            if command.get("exact") and position == 0:
                item["address"] = (start, start)
            item["kind"] = "bus"
            item["process"] = item["cycle"] + PROCESS_DELAY
            item["rise"] = self.fabric_rise
            if offset is not None:
                item["after_reset"] = offset + position
            self.transfers.append(item)
        duration += COMMIT_WAIT * FABRIC_PERIOD * self.meets_commit(items)
        self.bus_free = int(start + duration) + 1

    def meets_commit(self, items):
        """Whether a tile transfer of one command may meet the commit of an
        apply written before it or in the same command."""
        tiles = []
        for item in items:
            if item.get("trans", 2) != 2:
                continue
            if item["write"] and item["addr"] == 0x010 and item["data"] & 1:
                self.commit_windows.append((item["cycle"], item["cycle"] + COMMIT_SEEN[1]))
            elif self.decode(item["addr"], item["size"])[0] == "tile":
                tiles.append(item["cycle"])
        return any(low <= cycle <= high for low, high in self.commit_windows for cycle in tiles)

    def process_transfers(self, cycle):
        while self.transfers and self.transfers[0]["process"] <= cycle:
            transfer = self.transfers.popleft()
            if transfer["kind"] == "fabric_reset":
                self.fabric_reset_edge(transfer)
            elif transfer.get("trans", 2) != 2:
                continue
            elif transfer["write"]:
                self.bus_write(transfer)
            else:
                self.bus_read(transfer)

    def fabric_reset_edge(self, transfer):
        if transfer["level"] == 0:
            if self.apply_request is not None:
                raise ValueError("fabric reset with an apply in flight")
            start = transfer["cycle"]
            if any(start - CROSSING_BEFORE <= tick for tick in self.automatic_ticks):
                raise ValueError(f"fabric reset at {start} near an automatic apply, which may or may not "
                                 "see the cleared committed set")
            self.global_staged = {"control": 0, "pulse": 0}
            self.bank_arm = 0
            self.apply_dropped = False
            self.bus_error = False
            self.committed = None
            for tile in self.tiles:
                tile.staged = [0, 0, 0, 0]
                tile.dropped = False
                tile.dropped_unsure = False

    def fabric_offsets(self, transfer):
        """The fabric cycles from the last rise of fabric_rst_n to the
        transfer's address phase, as the smallest and largest possible."""
        if "after_reset" in transfer:
            return transfer["after_reset"], transfer["after_reset"]
        rise = transfer.get("rise")
        if rise is None:
            return 1 << 30, 1 << 30
        cycle = transfer["cycle"]
        low = int((cycle - BUS_START - rise) // FABRIC_PERIOD)
        high = -int(-(cycle - rise + BUS_START) // FABRIC_PERIOD)
        return low, high

    def slave_state(self, transfer):
        """'reset' while the slave ignores transfers, 'unsure' near the end
        of a fabric reset, or 'run'."""
        cycle = transfer["cycle"]
        for start, stop in self.fabric_spans:
            if start <= cycle and (stop is None or cycle < stop):
                return "reset"
        low, high = self.fabric_offsets(transfer)
        if high < FABRIC_RESET_RELEASE:
            return "reset"
        if low < FABRIC_RESET_RELEASE:
            return "unsure"
        return "run"

    def settling(self, transfer):
        """Whether a write reaches a tile port in its first cycles after a
        fabric reset: True, False or None where that is open."""
        low, high = self.fabric_offsets(transfer)
        first = low - FABRIC_RESET_RELEASE + PORT_LATENCY[0]
        last = high - FABRIC_RESET_RELEASE + PORT_LATENCY[1]
        if last < PORT_SETTLE and first >= 0:
            return True
        if first >= PORT_SETTLE:
            return False
        return None

    @staticmethod
    def decode(addr, size=2):
        if size != 2 or addr & 3 or addr >= 0x2000:
            return ("error", None, None)
        if addr < 0x1000:
            return ("global", None, addr) if addr < 0x020 else ("error", None, None)
        tile = (addr - 0x1000) >> 9
        word = ((addr - 0x1000) & 0x1FF) >> 2
        if word == 0x3F:
            return ("error", None, None)
        return ("tile", tile, word)

    def staged_write(self, cycle):
        request = self.apply_request
        if request is not None and (request["commit_high"] is None or cycle - BUS_START <= request["commit_high"]):
            raise ValueError(f"staged write at {cycle} while the apply of {request['write']} commits: "
                             "whether it is committed with it is open")

    def bus_write(self, transfer):
        cycle = transfer["cycle"]
        state = self.slave_state(transfer)
        if state == "reset":
            return
        kind, tile_index, word = self.decode(transfer["addr"], transfer["size"])
        if state == "unsure":
            harmless = kind == "tile" and word < 4 and self.tiles[tile_index].staged[word] == transfer["data"]
            if kind == "tile" and word >= 0x40:
                tile = self.tiles[tile_index]
                before = [list(bank) for bank in tile.weights]
                self.weight_write(tile, word - 0x40, transfer["data"], transfer, unsure=True)
                harmless = tile.weights == before
            if not harmless:
                raise ValueError(f"write at {cycle} may or may not be taken after a fabric reset, so it must "
                                 "write a staged register with the value that it holds")
            return
        data = transfer["data"]
        if kind == "error":
            self.bus_error = True
            return
        if kind == "global":
            if word == 0x004:
                self.staged_write(cycle)
                self.global_staged["control"] = data & 0x1F01
            elif word == 0x008:
                self.staged_write(cycle)
                self.global_staged["pulse"] = data & 0xFFFF
            elif word == 0x00C:
                self.bank_arm = data & 1
                self.note("bank_arm", cycle, data & 1)
                for take, _ in self.head_markers:
                    if cycle - BUS_START - STATUS_LAG <= take:
                        raise ValueError(f"BANK_ARM write at {cycle} near a marker of the chain head")
            elif word == 0x010 and data & 1 and transfer.get("open_apply"):
                self.open_apply(cycle)
            elif word == 0x010 and data & 1:
                self.host_apply(transfer)
            elif word == 0x014:
                if data & 4:
                    self.apply_dropped = False
                    self.apply_dropped_unsure = False
                if data & 0x20:
                    self.bus_error = False
                for bit, name in ((1, "overflow"), (2, "underflow")):
                    if data & bit:
                        self.sticky_events[name].append((cycle, "clear"))
            return
        tile = self.tiles[tile_index]
        if word < 4:
            self.staged_write(cycle)
            tile.staged[word] = data & [1, MASK32, MASK32, 255][word]
        elif word == 4:
            if data & 2:
                tile.dropped = False
                tile.dropped_unsure = False
        elif word >= 0x40:
            self.weight_write(tile, word - 0x40, data, transfer)

    def in_reset_at(self, cycle):
        """Whether the top's sample logic is in reset in a cycle."""
        for start, stop in self.reset_spans:
            if start <= cycle and (stop is None or cycle < stop + RESET_RELEASE):
                return True
        return False

    def host_apply(self, transfer):
        cycle = transfer["cycle"]
        if self.apply_request is not None:
            self.apply_dropped = True
            self.note("apply_dropped", cycle)
            return
        low, high = transfer["address"]
        landed = [stop for _, stop in self.busy_spans if stop is not None]
        if landed and low < landed[-1] + HANDSHAKE_END:
            raise ValueError(f"apply at {cycle} next to the end of the apply before it, which may drop it "
                             "or hold its request")
        request = {"write": cycle, "set": self.commit(), "base_low": None, "base_high": None, "commit_low": None,
                   "commit_high": None}
        inside = {self.in_reset_at(low - REQUEST_SEEN[1]), self.in_reset_at(high + REQUEST_SEEN[1])}
        if inside == {False}:
            request.update(base_low=low, base_high=high, commit_low=low + COMMIT_SEEN[0],
                           commit_high=high + COMMIT_SEEN[1])
        elif inside == {True} and self.in_reset_at(low - CROSSING_BEFORE):
            if not self.sample_reset:
                self.released_request(request)
        else:
            raise ValueError(f"apply at {cycle} meets the edge of a sample reset, so when it is taken is open")
        if request["base_low"] is not None:
            late = [tick for tick in self.automatic_ticks if tick >= request["base_low"] + REQUEST_SEEN[0]]
            if late:
                raise ValueError(f"apply at {cycle}: the automatic apply at {late[-1]} may be held off by it, "
                                 "so its landing tick is open")
        self.apply_request = request
        self.busy_spans.append([cycle, None])
        self.note("apply_request", cycle)

    def released_request(self, request):
        """An apply written while the sample domain is in reset is taken in
        the cycle in which the top's sample logic leaves reset."""
        release = self.release_cycle
        request.update(base_low=release, base_high=release, commit_low=release + RESET_COMMIT_SEEN[0],
                       commit_high=release + RESET_COMMIT_SEEN[1])

    def open_apply(self, cycle):
        """An apply written so close to the end of the one before that
        whether it is dropped or starts a new apply is open. It must bring
        the committed set that is in force, and must end within a few frames."""
        if self.apply_request is not None or self.commit() != self.committed:
            raise ValueError(f"apply at {cycle} of open outcome must follow a landed apply and change nothing")
        if any(self.committed["tiles"][tile][1] for tile in range(TILES)):
            raise ValueError(f"apply at {cycle} of open outcome may reload a moving NCO phase")
        self.apply_dropped_unsure = True
        self.open_applies.append(cycle)

    def host_lands(self, tick):
        request = self.apply_request
        if request is None or request["base_low"] is None:
            return False
        if tick >= request["commit_high"] + FRAME:
            return True
        if tick < request["commit_low"] + FRAME:
            return False
        raise ValueError(f"apply at {request['write']} may land with the tick at {tick} or a later one, "
                         "so its landing tick is open")

    def held_off(self, tick):
        request = self.apply_request
        if request is None:
            return False
        if request["base_low"] is None or tick >= request["base_high"] + REQUEST_SEEN[1]:
            return True
        if tick < request["base_low"] + REQUEST_SEEN[0]:
            return False
        raise ValueError(f"automatic apply at {tick} next to the request of the apply at {request['write']}: "
                         "whether it is held off is open")

    def weight_write(self, tile, address, data, transfer, unsure=False):
        cycle = transfer["cycle"]
        bank = address >> 5
        value = (wrap(data & 0xFFFF, 16), wrap((data >> 16) & 0xFFFF, 16))
        settling = self.settling(transfer)
        outcomes = {port_accepts(state, bank)
                    for state in tile.port_window(cycle - CROSSING_BEFORE, cycle + CROSSING_AFTER)}
        if settling is True:
            outcomes = {False}
        elif settling is None:
            outcomes.add(False)
        if unsure:
            outcomes.add(None)
        slot = address & 31
        if outcomes == {True}:
            tile.weights[bank][slot] = value
            outcome = "accepted"
        elif outcomes == {False}:
            tile.dropped = True
            outcome = "dropped"
        else:
            if tile.weights[bank][slot] != value:
                tile.weights[bank][slot] = None
            if False in outcomes:
                tile.dropped_unsure = True
            outcome = "unsure"
        self.note("weight", cycle, tile.index, address, outcome)

    def bus_read(self, transfer):
        slave = self.slave_state(transfer)
        kind, tile_index, word = self.decode(transfer["addr"], transfer["size"])
        if kind == "error" and slave == "run":
            self.bus_error = True
        elif kind == "error" and slave == "unsure" and not self.bus_error:
            self.bus_error = None
        command = transfer.get("command")
        if command is None:
            return
        cycle = transfer["cycle"]
        record = {"cycle": cycle, "addr": transfer["addr"], "command": command, "slave": slave,
                  "size": transfer["size"]}
        if record["slave"] == "unsure":
            command["zero_ok"] = True
        record["decoded"] = (kind, tile_index, word)
        if kind == "global":
            record["fabric"] = {"control": self.global_staged["control"], "pulse": self.global_staged["pulse"],
                                "bank_arm": self.bank_arm, "apply_dropped": self.apply_dropped,
                                "apply_dropped_unsure": self.apply_dropped_unsure, "bus_error": self.bus_error}
        elif kind == "tile":
            tile = self.tiles[tile_index]
            record["fabric"] = {"staged": list(tile.staged), "dropped": tile.dropped,
                                "dropped_unsure": tile.dropped_unsure}
        self.reads.append(record)

    # bench stimulus
    def ingress_word(self, cycle):
        if self.ingress_on and cycle >= self.ingress_base:
            offset = (cycle - self.ingress_base) % FRAME
            number = (cycle - self.ingress_base) // FRAME
            if offset % SLOT == 0:
                beam = offset // SLOT
                real, imag = self.stimulus.ingress_sum(number, beam)
                if beam == 0:
                    self.frame_marker = bool(self.marker_period) and number % self.marker_period == self.marker_offset
                    self.frame_marker_bank = self.marker_bank
                marker = self.frame_marker
                frame = beam == 0 or (marker and beam == 1) or (marker and beam == 2 and self.frame_marker_bank)
                return ring_word(1, int(bool(frame)), beam, real, imag, 0)
        if self.burst:
            self.burst -= 1
            real, imag = self.stimulus.ingress_sum(cycle, 3, extra=True)
            return ring_word(1, 0, 3, real, imag, 0)
        return None

    def bench_samples(self, tile, cycle):
        if not (self.valid_on[tile] and (cycle & 1) == self.valid_parity[tile]):
            return None
        if not self.gate:
            return [0] * ELEMENTS
        return [self.stimulus.sample(tile, element, cycle) for element in range(ELEMENTS)]

    # top, sample domain
    def step_top(self, cycle):
        word = self.ingress_word(cycle)
        self.tick_now = False
        self.apply_now = None
        if self.sample_reset or cycle < self.release_cycle:
            return
        if not self.shadow["chain_head"] and word is not None and word["valid"]:
            self.ingress(cycle, word)
        self.seek_tick(cycle)
        if self.next_tick is not None and cycle == self.next_tick - RELOCK_LEAD:
            self.decide(cycle, self.next_tick, word)
        if self.next_tick is not None and cycle == self.next_tick:
            self.tick(cycle)
        if self.coming_take is not None and cycle == self.coming_take["tick"] - TICK_LEAD:
            self.take(cycle)
        self.stream(cycle)

    def seek_tick(self, cycle):
        """While no tick runs, a ready apply makes a tick of its own one frame
        after the commit flag is seen. The crossing leaves its cycle open, so
        the model places it one frame after the last cycle in which the
        commit may be seen and takes the frames after it as open."""
        request = self.apply_request
        if (self.next_tick is not None or self.locked or self.shadow["chain_head"]
                or request is None or request["base_low"] is None):
            return
        latest = request["commit_high"] + FRAME
        if self.last_tick is not None:
            latest = max(latest, self.last_tick + FRAME)
        if cycle != latest - RELOCK_LEAD:
            return
        if self.ingress_on:
            raise ValueError(f"apply at {request['write']} ready while the tick seeks ingress frames: "
                             "whether it makes a tick of its own is open")
        self.next_tick = latest
        self.uncertain_until = max(self.uncertain_until, latest + FRAME)
        self.note("seek_tick", latest)

    def ingress(self, cycle, word):
        if not self.locked:
            if not frame_start(word) or self.lock_after is None or cycle < self.lock_after:
                return
            # A frame start may arrive between the decision on a tick that moves the tick and that
            # tick itself. It is placed with the new phase, and the moving tick still comes first.
            moving = self.coming if self.coming is not None and self.coming["moved"] else None
            phase = self.shadow["tick_phase"]
            if moving is not None:
                if moving["committed"]["control"] & 1:
                    return
                phase = (moving["committed"]["control"] >> 8) & 31
            tick = cycle + INGRESS_TO_TICK + phase
            if self.last_tick is not None and tick < self.last_tick + FRAME:
                self.note("relock_skipped", cycle)
                self.uncertain_until = max(self.uncertain_until, tick + 2 * FRAME)
                return
            self.set_locked(cycle, True)
            if moving is not None:
                self.relock_tick = tick
            else:
                self.next_tick = tick
            self.fifo = deque()
        if len(self.fifo) >= FIFO_WORDS:
            self.sticky_events["overflow"].append((cycle, "set"))
            self.note("overflow", cycle)
            self.fifo_error(cycle)
            return
        entry = dict(word)
        entry["arrival"] = cycle
        self.fifo.append(entry)

    def fifo_error(self, cycle):
        if self.releasing is not None:
            raise ValueError(f"FIFO error at {cycle} during a release: whether the release then ends "
                             "with an underflow is open")
        self.set_locked(cycle, False)
        self.lock_after = cycle + 1
        self.fifo = deque()
        self.relock_tick = None
        if self.next_tick is not None and self.next_tick > cycle + TICK_LEAD:
            self.next_tick = None
            self.coming = None
            if self.coming_take is not None and self.coming_take["tick"] > cycle + TICK_LEAD:
                self.coming_take = None

    def underflow(self, cycle):
        self.sticky_events["underflow"].append((cycle, "set"))
        self.note("underflow", cycle)
        self.fifo_error(cycle)

    def decide(self, cycle, tick, word=None):
        """The top's decision for the coming tick, RELOCK_LEAD cycles ahead of
        the tiles: which applies it carries, and whether it moves the tick,
        which empties the FIFO now."""
        index = self.tick_index + 1
        kinds = []
        if self.host_lands(tick):
            kinds.append("host")
        automatic = []
        if self.first_tick_apply:
            automatic.append("reset")
        if index in self.pending_applies:
            automatic.append("marker")
        if automatic and self.committed is not None and not self.held_off(tick):
            kinds += automatic
            self.automatic_ticks.append(tick)
        committed = self.apply_request["set"] if "host" in kinds else self.committed_or_zero()
        moved = False
        if kinds:
            phase = (committed["control"] >> 8) & 31
            chain = committed["control"] & 1
            moved = phase != self.shadow["tick_phase"] or chain != self.shadow["chain_head"]
        self.coming = {"tick": tick, "kinds": kinds, "committed": committed, "moved": moved}
        self.coming_take = {"tick": tick, "index": index, "moved": moved, "chain": self.shadow["chain_head"],
                            "enters": moved and bool(committed["control"] & 1) and not self.shadow["chain_head"],
                            "leaves": moved and not committed["control"] & 1 and bool(self.shadow["chain_head"])}
        if moved and not self.shadow["chain_head"]:
            self.note("tick_move", tick)
            if self.releasing is not None:
                self.releasing["frame"].uncertain = True
                self.releasing = None
            self.set_locked(cycle, False)
            self.lock_after = cycle
            self.fifo = deque()
            self.last_tick = tick
            self.moving_tick = tick
            self.uncertain_until = max(self.uncertain_until, tick + FRAME)
            self.taint_next = True
            # a word that arrives now is written into the FIFO after it is emptied
            if word is not None and word["valid"]:
                self.ingress(cycle, word)

    def take(self, cycle):
        """Beam 0 of the tick's frame leaves the FIFO: a release starts, or
        the tick finds no frame at the head and reports an underflow."""
        coming = self.coming_take
        self.coming_take = None
        if coming["moved"] and not coming["chain"]:
            # whether the tick that enters chain-head mode sends a frame is open
            if coming["enters"]:
                self.entry_ticks.append(coming["tick"])
            return
        tick = coming["tick"]
        if self.releasing is not None:
            self.releasing["frame"].uncertain = True
            self.releasing = None
        # the tick of the apply that leaves chain-head mode originates no frame and releases none
        if coming["leaves"]:
            return
        if coming["chain"]:
            self.originate(cycle, tick, coming["index"])
            return
        head = self.fifo[0] if self.fifo else None
        if head is None or head["arrival"] + FIFO_ENTRY > cycle or not frame_start(head):
            self.underflow(cycle)
            return
        frame = Frame(tick, self.frame_count, uncertain=tick <= self.uncertain_until)
        if self.taint_next:
            frame.tainted = True
            self.taint_next = False
        self.releasing = {"frame": frame, "position": 0, "words": None}
        self.release(tick, frame, coming["index"])

    def originate(self, cycle, tick, index):
        pulse = max(1, self.shadow["pulse"])
        marker = self.chain_frame % pulse == 0
        frame = Frame(tick, self.frame_count, uncertain=not self.chain_known)
        words = []
        for beam in range(BEAMS):
            bit = beam == 0 or (marker and beam == 1) or (marker and beam == 2 and self.bank_arm)
            words.append(ring_word(1, int(bool(bit)), beam, 0, 0, SLOT * beam))
        if marker and self.chain_known:
            self.head_markers.append((cycle, self.bank_arm))
        self.chain_frame += 1
        self.releasing = {"frame": frame, "position": 0, "words": words}
        self.release(tick, frame, index)

    def tick(self, cycle):
        self.tick_index += 1
        self.tick_now = True
        self.ticks.append(cycle)
        self.tick_log.append((cycle, self.tick_index))
        coming = self.coming
        self.coming = None
        self.first_tick_apply = False
        self.pending_applies.pop(self.tick_index, None)
        if coming is not None and coming["kinds"]:
            committed = coming["committed"]
            if "host" in coming["kinds"]:
                self.committed = committed
                self.apply_request = None
                self.busy_spans[-1][1] = cycle
            self.apply_now = committed
            self.note("apply", cycle, tuple(coming["kinds"]))
            phase = (committed["control"] >> 8) & 31
            chain = committed["control"] & 1
            before = self.shadow
            self.shadow = {"tick_phase": phase, "chain_head": chain, "pulse": committed["pulse"] & 0xFFFF}
            if coming["moved"] and chain and not before["chain_head"]:
                self.chain_frame = 0
                self.chain_known = False
                self.next_tick = cycle + FRAME + phase
                self.last_tick = cycle
                return
            # in chain-head mode a new phase lengthens one interval by the change, modulo a frame
            if coming["moved"] and chain:
                self.next_tick = cycle + FRAME + ((phase - before["tick_phase"]) & 31)
                self.last_tick = cycle
                return
        self.last_tick = cycle
        if self.relock_tick is not None:
            self.next_tick = self.relock_tick
            self.relock_tick = None
        elif self.shadow["chain_head"]:
            self.next_tick = cycle + FRAME
        elif self.locked and self.next_tick == cycle:
            self.next_tick = cycle + FRAME
        elif not self.locked:
            self.next_tick = None

    def stream(self, cycle):
        """Moves the released frame's words out of the FIFO, one every four
        cycles, in order; a word that is missing or out of order ends the
        release with an underflow."""
        release = self.releasing
        if release is None:
            return
        frame = release["frame"]
        position = release["position"]
        if cycle != frame.tick - TICK_LEAD + SLOT * position:
            return
        if release["words"] is not None:
            word = dict(release["words"][position])
        else:
            head = self.fifo[0] if self.fifo else None
            if (head is None or head["arrival"] + FIFO_ENTRY > cycle or not head["valid"]
                    or head["beam"] != position or (position > 0 and frame_start(head))):
                self.releasing = None
                self.underflow(cycle)
                return
            word = dict(self.fifo.popleft())
        word["frame_object"] = frame
        word["position"] = position
        frame.words.append(word)
        self.send(cycle + TICK_LEAD + FRAME_AT_TILE0, 0, word)
        self.top_marker(frame, word)
        if position + 1 == BEAMS:
            self.releasing = None
        else:
            release["position"] = position + 1

    def top_marker(self, frame, word):
        if word["position"] == 1 and word["valid"] and word["frame"] and word["beam"] == 1:
            frame.marker = -1
        if word["position"] == 2 and frame.marker == -1:
            frame.marker = int(bool(word["frame"]))
            self.pulse_history.append(frame.tick)
            self.pending_applies[frame.tick_index + APPLY_MARKER_FRAMES] = True

    def send(self, cycle, tile, word):
        self.arrivals.setdefault(cycle, []).append((tile, word))

    def release(self, tick, frame, index):
        frame.tick_index = index
        self.frame_count += 1
        self.frames.append(frame)
        self.release_history.append(tick)

    def in_flight(self):
        return [word["frame_object"] for arrivals in self.arrivals.values() for _, word in arrivals]

    # tiles
    def step_tiles(self, cycle):
        arrivals = self.arrivals.pop(cycle, [])
        if self.sample_reset or cycle < self.release_cycle:
            return
        tick = self.tick_now
        uncertain_tick = tick and cycle <= self.uncertain_until and cycle != self.moving_tick
        if cycle == self.release_cycle:
            for tile in self.tiles:
                boundary = [self.bench_samples(tile.index, cycle - stage) for stage in range(1, SAMPLE_STAGE + 1)]
                tile.boundary_word = any(samples is not None for samples in boundary)
        for tile in self.tiles:
            self.tile_clock(tile, cycle, tick, self.apply_now, uncertain_tick)
        for tile_index, word in arrivals:
            if tile_index == TILES and word["frame_object"] is self.leftover:
                self.leftovers.append((cycle, word))
            elif tile_index == TILES:
                word["frame_object"].out.append((cycle, word))
            else:
                self.tile_word(self.tiles[tile_index], word, cycle)
        for tile in self.tiles:
            self.tile_memory(tile, cycle)
            tile.note_port(cycle, tile.port_state(cycle))

    def tile_clock(self, tile, cycle, tick, apply, uncertain_tick):
        if tick:
            tile.tick_index += 1
            if tile.tick_index == 0 and tile.boundary_word and not tile.ddc.quiet():
                # whether the word that the top's sample stage holds at the release counts is open
                tile.ddc.taint = TAINT_WINDOWS + 1
            word, tainted = tile.ddc.close_window()
            if tile.tick_index > 0:
                tile.windows[tile.tick_index - 1] = (word, tainted or uncertain_tick)
            if uncertain_tick:
                tile.ddc.taint = max(tile.ddc.taint, TAINT_WINDOWS + 1)
            if tile.tick_index >= 2:
                window = tile.tick_index - 2
                word, tainted = tile.windows.pop(window, (None, True))
                tile.writes[cycle + ALIGN_WRITE_CYCLE] = {"window": window, "word": word,
                                                          "tainted": tainted or uncertain_tick,
                                                          "placeholder": uncertain_tick}
            if apply is not None:
                values = apply["tiles"][tile.index]
                enable = values[0] & 1
                delay = values[3] & 255
                if tile.read_due == cycle and (enable != tile.shadow["enable"] or delay != tile.shadow["delay"]):
                    tile.read_in_apply = True
                if enable and not tile.shadow["enable"]:
                    tile.rise_base = len(tile.memory)
                    tile.placeholders = 0
                tile.shadow = {"enable": enable, "step": values[1], "phase": values[2], "delay": delay}
                tile.ddc.load(values[1], values[2])
        tile.sample_pipe.append(self.bench_samples(tile.index, cycle))
        samples = tile.sample_pipe.popleft()
        if samples is not None:
            tile.ddc.word(samples)

    def tile_memory(self, tile, cycle):
        if tile.read_due == cycle:
            self.alignment_read(tile, cycle)
            tile.read_due = None
            if cycle in tile.writes:
                tile.writes[cycle + 1] = tile.writes.pop(cycle)
                self.note("collision", cycle, tile.index)
        elif cycle in tile.writes:
            entry = tile.writes.pop(cycle)
            entry["cycle"] = cycle
            tile.memory.append(entry)
            if entry["placeholder"]:
                tile.placeholders += 1

    def alignment_read(self, tile, cycle):
        next_frame = tile.frames_seen
        delay = tile.shadow["delay"]
        words = len(tile.memory) - tile.rise_base
        unsure = tile.read_in_apply or (tile.placeholders > 0 and words - tile.placeholders < delay + 1)
        tile.read_in_apply = False
        chosen = [j for j in tile.markers if j + 3 <= next_frame]
        if chosen:
            bank = tile.markers[max(chosen)]
            if bank != tile.current_bank:
                tile.current_bank = bank
                tile.last_change = cycle + 1
        tile.flight = [(j, bank) for j, bank in tile.flight if j + 3 > next_frame]
        live = bool(tile.shadow["enable"]) and words >= delay + 1 and bool(chosen)
        result = {"frame": next_frame, "live": live, "values": None, "tainted": unsure}
        if live:
            position = len(tile.memory) - 1 - delay
            span = tile.memory[position:]
            entry = span[0]
            tainted = unsure or any(e["tainted"] or e["placeholder"] for e in span) or entry["word"] is None
            values = None if tainted else contributions(entry["word"], tile.weights[tile.current_bank])
            result.update(values=values, tainted=tainted or values is None, window=entry["window"])
        tile.pending = result

    def tile_word(self, tile, word, cycle):
        frame = word["frame_object"]
        word = dict(word)
        if word["valid"] and word["frame"] and word["beam"] == 0:
            tile.frames_seen += 1
            tile.read_due = cycle + 1
            pending = tile.pending
            tile.pending = None
            tile.adding = pending if pending is not None and pending["live"] else None
            tile.marker_seen = False
            if tile.adding is not None:
                tile.startup_open = False
            tile.live_history.append((cycle, None if tile.startup_open else tile.adding is not None))
            if (pending is not None and pending["tainted"]) or tile.startup_open:
                frame.tainted = True
            if tile.adding is not None:
                frame.live |= 1 << tile.index
        elif word["valid"] and word["beam"] == 1 and word["frame"]:
            tile.marker_seen = True
        elif word["valid"] and word["beam"] == 2 and tile.marker_seen:
            bank = int(bool(word["frame"]))
            index = tile.frames_seen - 1
            tile.markers[index] = bank
            tile.flight.append((index, bank))
            tile.marker_seen = False
        if word["valid"] and tile.adding is not None:
            values = tile.adding["values"]
            if values is None:
                frame.tainted = True
            else:
                real, imag = values[word["beam"]]
                word["real"] = saturate(word["real"] + real, PKG["SUM_WIDTH"])
                word["imag"] = saturate(word["imag"] + imag, PKG["SUM_WIDTH"])
        if tile.index == TILES - 1:
            self.send(cycle + TILE_PASS + EGRESS_PIPE, TILES, word)
        else:
            self.send(cycle + HOP, tile.index + 1, word)

    # reads, judged from the recorded histories
    def finish(self):
        for record in self.reads:
            command = record["command"]
            expect, mask, low, high = self.read_expectation(record)
            command["expect"] = expect & MASK32
            command["mask"] = mask & MASK32
            if low is not None:
                command["low"] = low
                command["high"] = high

    def count_at(self, history, cycle):
        start = max(s for s, _ in self.reset_spans if s <= cycle)
        return sum(1 for c in history if start < c <= cycle)

    def count_range(self, history, cycle):
        """The least and greatest count that a read may show. Across the start of a
        sample reset the mirror may still show the count from before it, or already
        the reset value."""
        counts = [self.count_at(history, c) for c in range(cycle - STATUS_LAG, cycle + CROSSING_AFTER + 1)]
        return min(counts), max(counts)

    def changed_near(self, history, cycle, before=STATUS_LAG, after=CROSSING_AFTER):
        return any(cycle - before <= change[0] <= cycle + after for change in history)

    def in_sample_reset(self, cycle, margin=0):
        for start, stop in self.reset_spans:
            if start - margin <= cycle and (stop is None or cycle <= stop + margin):
                return True
        return False

    def read_expectation(self, record):
        cycle = record["cycle"]
        kind, tile_index, word = record["decoded"]
        if record["slave"] == "reset":
            return 0, MASK32, None, None
        if kind == "error":
            return 0, 0, None, None
        fabric = record["fabric"]
        reset_near = self.in_sample_reset(cycle, STATUS_LAG) and not self.in_sample_reset(cycle, -STATUS_LAG)
        if kind == "global":
            if word == 0x000:
                return self.registers["design_id"], MASK32, None, None
            if word == 0x004:
                return fabric["control"], 0x1F01, None, None
            if word == 0x008:
                return fabric["pulse"], 0xFFFF, None, None
            if word == 0x00C:
                return fabric["bank_arm"], 1, None, None
            if word == 0x010:
                busy = any(start <= cycle and (stop is None or cycle < stop) for start, stop in self.busy_spans)
                edges = [e for span in self.busy_spans for e in span if e is not None]
                near = any(cycle - STATUS_LAG <= e <= cycle + CROSSING_AFTER for e in edges)
                near |= any(start <= cycle < start + OPEN_APPLY_FRAMES * FRAME for start in self.open_applies)
                return int(busy), 0 if near else 1, None, None
            if word == 0x014:
                value = 0
                mask = 0
                for bit, name in ((0, "overflow"), (1, "underflow")):
                    state, sure = self.sticky_at(self.sticky_events[name], cycle)
                    value |= int(state) << bit
                    mask |= int(sure) << bit
                value |= int(fabric["apply_dropped"]) << 2
                if not fabric["apply_dropped_unsure"]:
                    mask |= 1 << 2
                value |= int(self.in_sample_reset(cycle)) << 3
                if not reset_near:
                    mask |= 1 << 3
                locked = self.state_at(self.lock_history, cycle)
                value |= int(bool(locked)) << 4
                if not self.changed_near(self.lock_history, cycle):
                    mask |= 1 << 4
                if self.registers["bus_error"]:
                    value |= int(bool(fabric["bus_error"])) << 5
                    if fabric["bus_error"] is not None:
                        mask |= 1 << 5
                return value, mask, None, None
            if word == 0x018:
                return (0, 0) + self.count_range(self.release_history, cycle)
            if word == 0x01C:
                markers = [tick + 2 * SLOT for tick in self.pulse_history]
                return (0, 0) + self.count_range(markers, cycle)
            return 0, 0, None, None
        tile = self.tiles[tile_index]
        if word < 4:
            return fabric["staged"][word], [1, MASK32, MASK32, 255][word], None, None
        if word == 4:
            value = int(self.in_sample_reset(cycle)) | int(fabric["dropped"]) << 1
            mask = 0
            if not reset_near:
                mask |= 1
            if not fabric["dropped_unsure"]:
                mask |= 2
            states = set(tile.port_window(cycle - STATUS_LAG, cycle + CROSSING_AFTER))
            if len(states) == 1:
                state = states.pop()
                if state[0] == "run" and state[1]:
                    _, _, pending, current = state
                    value |= current << 2 | 1 << 3 | int(pending) << 4
                    mask |= 4 | 16
                    if all(stop is None or not stop <= cycle < stop + 16 * FABRIC_PERIOD
                           for _, stop in self.fabric_spans):
                        mask |= 8
            live = [state for c, state in tile.live_history if cycle - 4 * FRAME <= c <= cycle + 2 * FRAME]
            if None in live:
                pass
            elif live and all(live) and len(live) >= 5:
                value |= 1 << 5
                mask |= 1 << 5
            elif live and not any(live) and len(live) >= 5 and not self.in_sample_reset(cycle, 4 * FRAME):
                mask |= 1 << 5
            return value, mask, None, None
        return 0, 0, None, None

    @staticmethod
    def state_at(history, cycle):
        state = None
        for change, value in history:
            if change <= cycle:
                state = value
        return state

    def sticky_at(self, events, cycle):
        state = False
        sure = True
        for change, action in events:
            if change <= cycle - STATUS_LAG:
                state = action == "set"
            elif change <= cycle + CROSSING_AFTER:
                sure = False
        return state, sure

    # expected egress
    def expected_frames(self):
        """(egress cycle, compare, frame) for every frame that must appear, and
        the free zones in which the egress is not judged."""
        expected = []
        free = []
        for frame in self.frames:
            start = frame.egress()
            complete = (len(frame.words) > 0 and len(frame.out) == len(frame.words) and all(
                cycle == start + SLOT * position for position, (cycle, _) in enumerate(frame.out)))
            if frame.uncertain or not complete:
                if start < self.end:
                    free.append((start, start + FRAME))
            else:
                expected.append((start, not frame.tainted, frame))
        for start, stop in self.reset_spans[1:]:
            free.append((start - FRAME, (stop if stop is not None else self.end) + RESET_RELEASE + FRAME))
        for tick in self.entry_ticks:
            free.append((tick + EGRESS_AFTER_TICK, tick + EGRESS_AFTER_TICK + FRAME))
        return expected, merge_zones(free)

    def zero_zones(self):
        """Cycles in which the sample domain is surely in reset, so the egress
        shows zero, and then cycles up to the first frame after the reset, in
        which it shows no valid word."""
        zones = []
        for start, stop in self.reset_spans[1:]:
            first = start + RESET_RELEASE + 4
            last = stop if stop is not None else self.end
            if first < last:
                zones.append((first, last, True))
            later = [frame.egress() for frame in self.frames if frame.tick > last]
            if later:
                zones.append((max(last, first), min(later), False))
        return zones


def merge_zones(zones):
    merged = []
    for start, stop in sorted(zones):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], stop)
        else:
            merged.append([start, stop])
    return [tuple(zone) for zone in merged]


def storm_value(command, address, cycle):
    bank = address >> 5
    if bank == command["new_bank"]:
        return command["new_values"][address & 31] if cycle < command["marker_end"] else command["poison"]
    return command["poison"] if cycle < command["switch_end"] else command["old_values"][address & 31]
