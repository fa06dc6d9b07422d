#!/usr/bin/env python3
import argparse
import sys

OUTPUTS = 64
CLAIM_CYCLES = 16
LFSR_TAPS = 0x80200003
LFSR_STEPS_PER_HEAD = 16

STATE_NEW = 0
STATE_PHASE0 = 1
STATE_PHASE1 = 2


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put(value, lsb, width, field):
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((field << lsb) & mask)


# flit fields

def is_head(flit):
    return bool(bits(flit, 126, 1))


def is_tail(flit):
    return bool(bits(flit, 127, 1))


def head_fields(flit):
    return {
        "dest": bits(flit, 118, 8),
        "term": bits(flit, 112, 6),
        "state": bits(flit, 110, 2),
        "inter": (bits(flit, 105, 5), bits(flit, 100, 5), bits(flit, 95, 5)),
        "length": bits(flit, 91, 4),
        "out_port": bits(flit, 85, 6),
        "out_phase": bits(flit, 84, 1),
    }


def make_head(dest, term, state, inter, length, flit_type=3, payload=0, out_port=0, out_phase=0):
    flit = payload & ((1 << 84) - 1)
    flit = put(flit, 126, 2, flit_type)
    flit = put(flit, 118, 8, dest)
    flit = put(flit, 112, 6, term)
    flit = put(flit, 110, 2, state)
    flit = put(flit, 105, 5, inter[0])
    flit = put(flit, 100, 5, inter[1])
    flit = put(flit, 95, 5, inter[2])
    flit = put(flit, 91, 4, length)
    flit = put(flit, 85, 6, out_port)
    flit = put(flit, 84, 1, out_phase)
    return flit


def rewrite_head(flit, state, inter, out_port, out_phase):
    flit = put(flit, 110, 2, state)
    flit = put(flit, 105, 5, inter[0])
    flit = put(flit, 100, 5, inter[1])
    flit = put(flit, 95, 5, inter[2])
    flit = put(flit, 85, 6, out_port)
    flit = put(flit, 84, 1, out_phase)
    return flit


# route table word

def table_word(valid, coord, port_x, port_y, port_z):
    word = 0
    word = put(word, 33, 1, 1 if valid else 0)
    word = put(word, 28, 5, coord[0])
    word = put(word, 23, 5, coord[1])
    word = put(word, 18, 5, coord[2])
    word = put(word, 12, 6, port_x)
    word = put(word, 6, 6, port_y)
    word = put(word, 0, 6, port_z)
    return word


def table_fields(word):
    return {
        "valid": bool(bits(word, 33, 1)),
        "coord": (bits(word, 28, 5), bits(word, 23, 5), bits(word, 18, 5)),
        "ports": (bits(word, 12, 6), bits(word, 6, 6), bits(word, 0, 6)),
    }


# configuration registers

class Config:
    def __init__(self, own, size, base, min_weight=1, val_weight=1, val_bias=0, seed=1):
        self.own = tuple(own)
        self.size = tuple(size)
        self.base = tuple(base)
        self.min_weight = min_weight
        self.val_weight = val_weight
        self.val_bias = val_bias
        self.seed = seed

    def register_words(self):
        own = self.own[0] | (self.own[1] << 8) | (self.own[2] << 16)
        size = self.size[0] | (self.size[1] << 8) | (self.size[2] << 16)
        base = self.base[0] | (self.base[1] << 8) | (self.base[2] << 16)
        weight = self.min_weight | (self.val_weight << 8)
        return [own, size, base, weight, self.val_bias, self.seed]

    @classmethod
    def from_register_words(cls, words):
        own, size, base, weight, bias, seed = words[:6]
        return cls(
            own=(bits(own, 0, 5), bits(own, 8, 5), bits(own, 16, 5)),
            size=(bits(size, 0, 6), bits(size, 8, 6), bits(size, 16, 6)),
            base=(bits(base, 0, 6), bits(base, 8, 6), bits(base, 16, 6)),
            min_weight=bits(weight, 0, 4),
            val_weight=bits(weight, 8, 4),
            val_bias=bits(bias, 0, 16),
            seed=seed,
        )


# coordinates

def hops(a, b):
    return sum(1 for i in range(3) if a[i] != b[i])


def first_dimension(own, target):
    for d in range(3):
        if own[d] != target[d]:
            return d
    return None


def port_toward(config, d, c):
    # 6-bit port number, as the hardware sees it
    if c < config.own[d]:
        return (config.base[d] + c) & 0x3F
    return (config.base[d] + c - 1) & 0x3F


def base_port(config, target):
    d = first_dimension(config.own, target)
    return port_toward(config, d, target[d])


def table_port(config, entry):
    d = first_dimension(config.own, entry["coord"])
    return entry["ports"][d]


# lfsr

def lfsr_step(state):
    taps = LFSR_TAPS if state & 1 else 0
    return (state >> 1) ^ taps


def lfsr_load(value):
    value &= 0xFFFFFFFF
    return value if value else 1


def lfsr_advance(state, steps=LFSR_STEPS_PER_HEAD):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def draw(state, size):
    r = (bits(state, 0, 5), bits(state, 8, 5), bits(state, 16, 5))
    return tuple((r[d] * size[d]) >> 5 for d in range(3))


def draw_sequence(seed, size, count):
    state = lfsr_load(seed)
    result = []
    for _ in range(count):
        state = lfsr_advance(state)
        result.append(draw(state, size))
    return result


# occupancy tracker

def level_of(count):
    return min(15, count // 8)


class Tracker:
    def __init__(self):
        self.count = [[0, 0] for _ in range(OUTPUTS)]
        self.underflow = False

    def step(self, link_up, send=(), send_phase=None, returns=(), return_phase=None):
        # send and returns are sets of outputs with an event in this cycle;
        # send_phase and return_phase map an output to its phase
        send_phase = send_phase or {}
        return_phase = return_phase or {}
        for o in range(OUTPUTS):
            if not link_up[o]:
                self.count[o] = [0, 0]
                continue
            delta = [0, 0]
            if o in send:
                delta[send_phase.get(o, 0)] += 1
            if o in returns:
                delta[return_phase.get(o, 0)] -= 1
            for ph in range(2):
                if delta[ph] > 0:
                    self.count[o][ph] = min(255, self.count[o][ph] + 1)
                elif delta[ph] < 0:
                    if self.count[o][ph] == 0:
                        self.underflow = True
                    else:
                        self.count[o][ph] -= 1

    def levels(self):
        return [[level_of(self.count[o][ph]) for ph in range(2)] for o in range(OUTPUTS)]


class Occupancy:
    # the tracker stepped once a cycle; an event at the pins in cycle t is first
    # seen by the head on the rx_ pins in cycle t+1
    def __init__(self):
        self.tracker = Tracker()
        self.history = {}

    def step(self, cycle, link_up, send=(), send_phase=None, returns=(), return_phase=None):
        self.tracker.step(link_up, send, send_phase, returns, return_phase)
        self.history[cycle] = self.tracker.levels()

    def levels_for(self, cycle):
        return self.history[cycle - 1]


def levels_from_counts(counts):
    # counts indexed 2*o+ph, as in route_occ.mem
    return [[level_of(counts[2 * o + ph]) for ph in range(2)] for o in range(OUTPUTS)]


# port routing

class Port:
    def __init__(self, config, table):
        self.config = config
        self.table = list(table)
        self.lfsr = lfsr_load(config.seed)
        self.claims = []
        self.link_up = True

    def write_seed(self, value):
        self.lfsr = lfsr_load(value)

    def disable(self):
        # the lfsr is a configuration register and keeps its state
        self.link_up = False
        self.claims = []

    def enable(self):
        self.link_up = True

    def claim(self, cycle, output, phase):
        return sum(amount for (t, o, ph, amount) in self.claims
                   if o == output and ph == phase and cycle - CLAIM_CYCLES <= t < cycle)

    def route(self, cycle, vc, flit, levels):
        """Route one head on the rx_ pins in `cycle`. `levels[o][ph]` must be the
        broadcast levels after every cr_ event up to cycle-1. Returns None for a
        flit that the port does not receive or that is not a head."""
        if not self.link_up or not is_head(flit):
            return None
        config = self.config
        head = head_fields(flit)
        entry = table_fields(self.table[head["dest"]])
        state = head["state"]
        inter = head["inter"]
        decision = None
        costs = None
        drawn = None

        if state == STATE_NEW:
            self.lfsr = lfsr_advance(self.lfsr)
            drawn = draw(self.lfsr, config.size)

        # step 1: flip at the intermediate
        if state == STATE_PHASE0 and inter == config.own:
            state = STATE_PHASE1
            kind = "flip"
        else:
            kind = None

        at_destination = (not entry["valid"]) or entry["coord"] == config.own

        # step 2: ejection
        if state != STATE_PHASE0 and at_destination:
            out_port, out_phase, out_inter = head["term"], 1, inter
            kind = "eject" if kind is None else "flip_eject"

        # step 3: forward
        elif state in (STATE_PHASE1, 3):
            out_port, out_phase, out_inter = table_port(config, entry), 1, inter
            kind = "phase1" if kind is None else "flip_phase1"
        elif state == STATE_PHASE0:
            out_port, out_phase, out_inter = base_port(config, inter), 0, inter
            kind = "phase0"
        elif drawn == config.own:
            out_port, out_phase, out_inter = table_port(config, entry), 1, inter
            kind = "forced_minimal"
        else:
            p_min = table_port(config, entry)
            p_val = base_port(config, drawn)
            hops_min = hops(config.own, entry["coord"])
            hops_val = hops(config.own, drawn) + hops(drawn, entry["coord"])
            cost_min = config.min_weight * hops_min * (8 * levels[p_min][1] + self.claim(cycle, p_min, 1))
            cost_val = (config.val_weight * hops_val * (8 * levels[p_val][0] + self.claim(cycle, p_val, 0))
                        + config.val_bias)
            costs = (cost_min, cost_val)
            if cost_val < cost_min:
                out_port, out_phase, out_inter = p_val, 0, drawn
                kind = "valiant"
            else:
                out_port, out_phase, out_inter = p_min, 1, inter
                kind = "minimal"
            decision = kind

        out_state = STATE_PHASE1 if out_phase else STATE_PHASE0
        self.claims.append((cycle, out_port, out_phase, head["length"] + 1))
        self.claims = [c for c in self.claims if c[0] > cycle - CLAIM_CYCLES]
        return {
            "kind": kind,
            "decision": decision,
            "costs": costs,
            "drawn": drawn,
            "xb_port": out_port,
            "xb_vc": (out_phase << 2) | (vc & 3),
            "flit": rewrite_head(flit, out_state, out_inter, out_port, out_phase),
        }


# memory files

def read_mem(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                words.append(int(token.replace("_", ""), 16))
    return words


def replay(case_dir):
    config = Config.from_register_words(read_mem(f"{case_dir}/route_config.mem"))
    table = read_mem(f"{case_dir}/route_table.mem")
    levels = levels_from_counts(read_mem(f"{case_dir}/route_occ.mem"))
    heads = read_mem(f"{case_dir}/route_heads.mem")
    expect = read_mem(f"{case_dir}/route_expect.mem")
    port = Port(config, table)
    errors = 0
    if len(heads) != len(expect):
        print(f"{len(heads)} heads but {len(expect)} expected flits")
        errors += 1
    for index, word in enumerate(heads):
        vc = bits(word, 128, 3)
        flit = bits(word, 0, 128)
        result = port.route(index * (CLAIM_CYCLES + 1), vc, flit, levels)
        got = (result["xb_port"] << 136) | (result["xb_vc"] << 128) | result["flit"]
        if index < len(expect) and got != expect[index]:
            print(f"head {index}: model {got:036x}, file {expect[index]:036x}")
            errors += 1
    print(f"{len(heads)} heads replayed, {errors} mismatches")
    return errors


# self check

def self_check():
    assert lfsr_step(1) == 0x80200003
    assert lfsr_step(0x80200003) == 0xC0300002
    assert lfsr_load(0) == 1

    tracker = Tracker()
    up = [True] * OUTPUTS
    tracker.step(up, returns={5}, return_phase={5: 1})
    assert tracker.underflow and tracker.count[5] == [0, 0]
    for _ in range(300):
        tracker.step(up, send={7}, send_phase={7: 0})
    assert tracker.count[7][0] == 255 and tracker.levels()[7][0] == 15
    tracker.step(up, send={7}, send_phase={7: 0}, returns={7}, return_phase={7: 0})
    assert tracker.count[7][0] == 255
    tracker.step(up, send={7}, send_phase={7: 1}, returns={7}, return_phase={7: 0})
    assert tracker.count[7] == [254, 1]
    down = list(up)
    down[7] = False
    tracker.step(down, send={7}, send_phase={7: 1})
    assert tracker.count[7] == [0, 0]

    occupancy = Occupancy()
    for cycle in range(16):
        occupancy.step(cycle, up, send={9} if cycle < 15 else (), send_phase={9: 1})
    assert occupancy.levels_for(7)[9][1] == 0 and occupancy.levels_for(8)[9][1] == 1

    config = Config(own=(3, 2, 1), size=(8, 4, 4), base=(51, 58, 61))
    assert port_toward(config, 0, 2) == 53 and port_toward(config, 0, 4) == 54
    assert base_port(config, (3, 2, 3)) == 63

    table = [0] * 256
    table[9] = table_word(True, (1, 1, 0), 52, 59, 61)
    table[10] = table_word(True, (3, 2, 1), 0, 0, 0)
    port = Port(config, table)
    levels = [[0, 0] for _ in range(OUTPUTS)]
    flit = make_head(9, 4, STATE_PHASE1, (0, 0, 0), 3)
    first = port.route(100, 0, flit, levels)
    assert first["xb_port"] == 52 and first["kind"] == "phase1"
    assert port.claim(101, 52, 1) == 4 and port.claim(116, 52, 1) == 4 and port.claim(117, 52, 1) == 0
    eject = port.route(120, 6, make_head(10, 17, STATE_PHASE0, (3, 2, 1), 0), levels)
    assert eject["kind"] == "flip_eject" and eject["xb_port"] == 17 and eject["xb_vc"] == 6
    print("self check passed")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sutri-IPG port routing and tracker model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the model's self check")
    draws = commands.add_parser("draws", help="print the intermediate draws of a seed")
    draws.add_argument("seed", type=lambda text: int(text, 0))
    draws.add_argument("count", type=int)
    draws.add_argument("--size", default="8,4,4")
    replay_parser = commands.add_parser("replay", help="recompute route_expect.mem from the other route files")
    replay_parser.add_argument("case_dir")
    args = parser.parse_args(argv)

    if args.command == "check":
        return self_check()
    if args.command == "draws":
        size = tuple(int(v) for v in args.size.split(","))
        for index, coord in enumerate(draw_sequence(args.seed, size, args.count)):
            print(index, *coord)
        return 0
    return 1 if replay(args.case_dir) else 0


if __name__ == "__main__":
    sys.exit(main())
