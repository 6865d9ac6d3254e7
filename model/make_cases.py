#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dcu_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIRST_BEAT_CYCLE = 2000
TABLE0_CYCLE = 100
TABLE_DELAY = 20           # from a field start, past the old field's last reads
TIE_PERIODS = 6
COEFFICIENT_TIE_X = 74     # fx = 8


# SCENARIO

def beat_cycle(index):
    return FIRST_BEAT_CYCLE + 5 * (index // 2) + index % 2


def scenario_events(config, tables, beats):
    events = [(0, "configure", config)]
    for index, word in enumerate(tables[0]):
        events.append((TABLE0_CYCLE + index, "table", word, index == model.TABLE_BEATS - 1))

    field_starts = [beat_cycle(n) for n, beat in enumerate(beats) if beat[0]]
    for k, words in enumerate(tables[1:], start=1):
        base = field_starts[k - 1] + TABLE_DELAY
        for index, word in enumerate(words):
            events.append((base + index, "table", word, index == model.TABLE_BEATS - 1))

    for n, (start, position, data) in enumerate(beats):
        events.append((beat_cycle(n), "sample", start, position, data))

    events.sort(key=lambda event: event[0])
    return events


def run_events(events, on_issue=None):
    dcu = model.Dcu(on_issue=on_issue)
    for cycle, kind, *arguments in events:
        getattr(dcu, kind)(cycle, *arguments)
    return dcu, dcu.finish()


# COVERAGE

class Coverage:
    def __init__(self):
        self.counts = {}
        self.cells_x = set()
        self.cells_y = set()
        self.fractions_x = set()
        self.fractions_y = set()

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def __call__(self, cycle, pixels, position, banks, tap_select):
        x, y = model.split_position(position)
        cx, fx = model.position_to_cell(x)
        cy, fy = model.position_to_cell(y)
        self.cells_x.add(cx)
        self.cells_y.add(cy)
        self.fractions_x.add(fx)
        self.fractions_y.add(fy)

        for beam in range(model.BEAMS):
            selects = tap_select[beam]
            terms = model.beam_terms(pixels, position, banks, beam, selects)
            corners = model.corner_words(banks, beam, cx, cy)
            for tap in range(model.TAPS):
                values = [model.tap_coefficient(word, tap) for word in corners]
                self.add("corner -2048", values.count(-2048))
                self.add("corner 2047", values.count(2047))
                if terms.interpolated[tap] & 1023 == 512:
                    self.add("k tie, c > 0" if terms.interpolated[tap] > 0 else "k tie, c < 0")
                if selects[tap] >= model.CHANNELS:
                    self.add("zero pixel tap")

            quotient = terms.total >> 12
            if terms.total & 0xFFF == 0x800 and 0 <= quotient < 0xFFFF:
                self.add("tie, rounded up" if quotient & 1 else "tie, rounded down")
            rounded = quotient + (terms.total & 0xFFF >= 0x800)
            if rounded < 0:
                self.add("saturated low")
            elif rounded > 0xFFFF:
                self.add("saturated high")
            else:
                self.add("in range")

    def add_beats(self, beats):
        for start, position, data in beats:
            samples = model.unpack_samples(data)
            self.add("sample 0", samples.count(0))
            self.add("sample 4095", samples.count(4095))

    def summary(self):
        lines = [f"  cells x {sorted(self.cells_x)}, y {sorted(self.cells_y)}",
                 f"  fx 0/63 {0 in self.fractions_x}/{63 in self.fractions_x}, "
                 f"fy 0/63 {0 in self.fractions_y}/{63 in self.fractions_y}"]
        lines += [f"  {name}: {count}" for name, count in sorted(self.counts.items())]
        return "\n".join(lines)


# STIMULUS

def cell_edges():
    values = []
    for cell in range(7):
        values.append(-(-4096 * cell // 7))
        values.append(min((4096 * (cell + 1) - 1) // 7, 4095))
    return values


def spread_values(rng, count):
    values = cell_edges()
    values += [rng.randrange(4096) for n in range(count - len(values))]
    rng.shuffle(values)
    return values


def random_tap_select(rng):
    tap_select = []
    for beam in range(model.BEAMS):
        row = []
        for tap in range(model.TAPS):
            if rng.random() < 0.1:
                row.append(rng.randrange(model.CHANNELS, 32))
            else:
                row.append(rng.randrange(model.CHANNELS))
        tap_select.append(row)

    for select in range(model.CHANNELS, 32):
        beam = rng.randrange(model.BEAMS)
        tap_select[beam][rng.randrange(model.TAPS)] = select
    return tap_select


def pack_word(rng, coefficients):
    word = rng.getrandbits(20) << 108    # unused bits carry noise
    for tap, value in enumerate(coefficients):
        word |= (value & 0xFFF) << (12 * tap)
    return word


def clamp12(value):
    return min(max(value, -2048), 2047)


def kernel_word(rng):
    if rng.random() < 0.125:
        return rng.getrandbits(128)
    coefficients = []
    for tap in range(model.TAPS):
        if tap == 4:
            coefficients.append(clamp12(round(rng.gauss(1200, 250))))
        else:
            coefficients.append(clamp12(round(rng.gauss(-60, 120))))
    return pack_word(rng, coefficients)


def extreme_word(rng):
    kind = rng.random()
    if kind < 0.3:
        return pack_word(rng, [rng.choice((-2048, 2047)) for tap in range(model.TAPS)])
    if kind < 0.7:
        return rng.getrandbits(128)
    return pack_word(rng, [rng.choice((-2048, 2047, rng.randrange(-2048, 2048)))
                           for tap in range(model.TAPS)])


def random_sample(rng):
    draw = rng.random()
    if draw < 0.03:
        return 0
    if draw < 0.06:
        return 4095
    return rng.randrange(4096)


def period_beats(rng, length, position, kind):
    beats = []
    for n in range(length):
        if kind == "full":
            samples = [4095] * model.CHANNELS
        elif kind == "zero":
            samples = [0] * model.CHANNELS
        else:
            samples = [random_sample(rng) for channel in range(model.CHANNELS)]
        beat_position = position if n == 0 else rng.getrandbits(24)
        beats.append([False, beat_position, samples])
    return beats


def finish_beats(periods):
    beats = []
    for field_start, period in periods:
        for n, (start, position, samples) in enumerate(period):
            beats.append((field_start and n == 0, position, model.pack_samples(samples)))
    return beats


# CASES

def field_case(seed, mode16, fields, periods_per_field):
    rng = random.Random(seed)
    config = model.Config(enable=True, mode16=mode16, tap_select=random_tap_select(rng))
    tables = [[kernel_word(rng) for index in range(model.TABLE_BEATS)] for field in range(fields)]

    count = fields * periods_per_field
    xs = spread_values(rng, count)
    ys = spread_values(rng, count)
    special = {rng.randrange(count): "full", rng.randrange(count): "zero"}
    length = 16 if mode16 else 8

    periods = []
    for n in range(count):
        position = ys[n] << 12 | xs[n]
        period = period_beats(rng, length, position, special.get(n, "random"))
        periods.append((n % periods_per_field == 0, period))
    return config, tables, finish_beats(periods)


def solve_tie(rng, pixels, selects, round_up):
    # At zero fractions the coefficient is exactly 4 c00.
    solver = next(tap for tap in range(model.TAPS) if selects[tap] < model.CHANNELS)
    for attempt in range(1000):
        values = [rng.randrange(-400, 401) for tap in range(model.TAPS)]
        rest = sum(4 * values[tap] * model.gather(pixels, selects[tap])
                   for tap in range(model.TAPS) if tap != solver)
        pixel = pixels[selects[solver]]
        candidates = list(range(-2048, 2048))
        rng.shuffle(candidates)
        for value in candidates:
            total = rest + 4 * value * pixel
            quotient = total >> 12
            if total & 0xFFF == 0x800 and 0 <= quotient < 0xFFFF and quotient & 1 == round_up:
                values[solver] = value
                return values
    raise RuntimeError("no tie found")


def random_case(seed, periods_per_field):
    rng = random.Random(seed)
    config = model.Config(enable=True, mode16=False, tap_select=random_tap_select(rng))
    table = [extreme_word(rng) for index in range(model.TABLE_BEATS)]

    count = periods_per_field
    xs = spread_values(rng, count)
    ys = spread_values(rng, count)
    chosen = rng.sample(range(count), 7 + TIE_PERIODS)
    kinds = ["random"] * count
    for n, kind in zip(chosen[:4], ("full", "full", "zero", "full")):
        kinds[n] = kind

    # At fx = 8 and fy = 0 every tap whose corners c10 and c00 differ by an odd amount
    # interpolates to c = 512 modulo 1024, which is a rounding tie for the coefficient.
    lows = cell_edges()[0::2]
    for n in chosen[4:7]:
        xs[n] = COEFFICIENT_TIE_X
        ys[n] = rng.choice(lows)

    # Result ties in distinct cells at zero fractions
    cells = rng.sample([(cx, cy) for cx in range(7) for cy in range(7)], TIE_PERIODS)
    tie_periods = dict(zip(chosen[7:], cells))
    for n, (cx, cy) in tie_periods.items():
        xs[n], ys[n] = lows[cx], lows[cy]

    periods = []
    for n in range(count):
        position = ys[n] << 12 | xs[n]
        period = period_beats(rng, 8, position, kinds[n])
        periods.append((n == 0, period))

    banks = model.banks_from_table(table)
    for n, (cx, cy) in tie_periods.items():
        # Every channel sum is made odd, so that each pixel is twice an odd number and a
        # tie can be reached through one coefficient.
        period = periods[n][1]
        for channel in range(model.CHANNELS):
            if sum(beat[2][channel] for beat in period) % 2 == 0:
                sample = period[-1][2][channel]
                period[-1][2][channel] = sample + 1 if sample < 4095 else sample - 1

        pixels = model.integrate([beat[2] for beat in period], False)
        for beam in range(model.BEAMS):
            selects = config.tap_select[beam]
            values = solve_tie(rng, pixels, selects, beam & 1)
            index = model.table_index(beam, cx, cy)
            table[index] = pack_word(rng, values)

            bank, address = model.bank_address(beam, cx, cy)
            banks[bank][address] = table[index]
            total = model.beam_terms(pixels, period[0][1], banks, beam, selects).total
            assert total & 0xFFF == 0x800

    return config, [table], finish_beats(periods)


CASES = {
    "workload": lambda: field_case(1, False, 2, 56),
    "halfload": lambda: field_case(2, True, 2, 28),
    "random": lambda: random_case(3, 60),
}


# FILES

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(folder, config, tables, beats, outputs):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    (folder / "config.hex").write_text(hex_lines([config.image()], 183))
    for k, words in enumerate(tables):
        (folder / f"table_{k}.hex").write_text(hex_lines(words, 32))
    beat_words = [int(start) << 324 | position << 300 | data for start, position, data in beats]
    (folder / "beats.hex").write_text(hex_lines(beat_words, 82))
    (folder / "expected.hex").write_text(hex_lines([beat.data for beat in outputs], 64))
    counts = [len(beats), len(tables), len(outputs), int(config.mode16)]
    (folder / "counts.hex").write_text(hex_lines(counts, 8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        config, tables, beats = CASES[name]()
        coverage = Coverage()
        coverage.add_beats(beats)
        dcu, outputs = run_events(scenario_events(config, tables, beats), coverage)

        periods = len(beats) // (16 if config.mode16 else 8)
        sticky = [flag for flag in model.STICKY_FLAGS if getattr(dcu.flags, flag)]
        if len(outputs) != periods or sticky:
            sys.exit(f"{name}: {len(outputs)} beats for {periods} periods, flags {sticky}")

        write_case(arguments.out / name, config, tables, beats, outputs)
        latency = {beat.cycle - beat.close for beat in outputs}
        print(f"{name}: {len(beats)} beats, {len(tables)} tables, {len(outputs)} output beats, "
              f"latency {sorted(latency)}")
        print(coverage.summary())


if __name__ == "__main__":
    main()
