#!/usr/bin/env python3
import argparse
import pathlib
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dcu_model as model
from make_cases import Coverage

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual!r}, expected {wanted!r}")


# STIMULUS

def word(coefficients):
    value = 0
    for tap, coefficient in enumerate(coefficients):
        value |= (coefficient & 0xFFF) << (12 * tap)
    return value


def uniform_table(value):
    return [word([value])] * model.TABLE_BEATS


def index_table():
    return [word([index]) for index in range(model.TABLE_BEATS)]


def uniform_beat(result):
    return sum(result << (16 * beam) for beam in range(model.BEAMS))


def cell_position(cx, cy):
    lows = [-(-4096 * cell // 7) for cell in range(7)]
    return lows[cy] << 12 | lows[cx]


class Stimulus:
    def __init__(self, dcu, cycle=0):
        self.dcu = dcu
        self.cycle = cycle

    def configure(self, **fields):
        self.dcu.configure(self.cycle, model.Config(**fields))
        self.cycle += 1

    def table(self, words, last=None):
        last = {len(words) - 1} if last is None else last
        for index, value in enumerate(words):
            self.dcu.table(self.cycle, value, index in last)
            self.cycle += 1

    def beats(self, count, sample, position=0, start=False, back_to_back=False):
        data = model.pack_samples([sample] * model.CHANNELS)
        for n in range(count):
            cycle = self.cycle + (n if back_to_back else 5 * (n // 2) + n % 2)
            self.dcu.sample(cycle, start and n == 0, position, data)
        self.cycle = cycle + (1 if back_to_back else 4)
        return cycle

    def period(self, sample=64, position=0, start=False, length=8):
        return self.beats(length, sample, position, start)


def results(outputs):
    return [beat.data for beat in outputs]


def events(dcu, name):
    return [cycle for cycle, event in dcu.log if event == name]


# ARITHMETIC

@test
def position_mapping():
    points = ((0, (0, 0)), (585, (0, 63)), (586, (1, 0)), (4095, (6, 63)), (74, (0, 8)),
              (1000, (1, 45)))
    for x, wanted in points:
        expect(model.position_to_cell(x), wanted, f"cell and fraction of x = {x}")


@test
def corner_only():
    expect(model.interpolate(512, -2048, 2047, -1000, 0, 0), 512 << 12, "c")
    k = model.coefficient(512, -2048, 2047, -1000, 0, 0)
    expect(k, 2048, "k")
    expect(model.product(k, 1000), 2048000, "product")
    expect(model.beam_result([2048000] + [0] * 8), 500, "result")


@test
def midpoint():
    expect(model.coefficient(0, 0, 0, 1024, 32, 32), 1024, "k at the centre of 0, 0, 0, 1.0")
    expect(model.interpolate(100, 200, 300, 400, 32, 32), 1024000, "c at the centre")
    expect(model.coefficient(100, 200, 300, 400, 32, 32), 1000, "k at the centre")


@test
def round_half_up():
    expect(model.interpolate(0, 1, 0, 1, 8, 0), 512, "c for +0.5")
    expect(model.coefficient(0, 1, 0, 1, 8, 0), 1, "+0.5 rounds up")
    expect(model.coefficient(0, -1, 0, -1, 8, 0), 0, "-0.5 rounds up")
    expect(model.coefficient(0, 3, 0, 3, 8, 0), 2, "+1.5 rounds up")
    expect(model.coefficient(0, -3, 0, -3, 8, 0), -1, "-1.5 rounds up")
    expect(model.coefficient(0, 1, 0, 1, 7, 0), 0, "+0.4375 rounds down")


@test
def round_half_even():
    for total, wanted in ((2048, 0), (6144, 2), (2049, 1), (6143, 1), (4096 + 2047, 1)):
        expect(model.beam_result([total]), wanted, f"result of {total}")

    k = model.coefficient(1, 0, 0, 0, 0, 0)
    expect(k, 4, "k of one LSB")
    expect(model.beam_result([model.product(k, 512)]), 0, "0.5 rounds to 0")
    expect(model.beam_result([model.product(k, 1536)]), 2, "1.5 rounds to 2")


@test
def saturation():
    top = 65535 << 12
    cases = ((65536 << 12, 65535), (top + 2047, 65535), (top + 2048, 65535),
             ((65534 << 12) + 2048, 65534), (-2048, 0), (-2049, 0), (-(1 << 33), 0))
    for total, wanted in cases:
        expect(model.beam_result([total]), wanted, f"result of {total}")

    high = model.coefficient(2047, 2047, 2047, 2047, 17, 40)
    low = model.coefficient(-2048, -2048, -2048, -2048, 17, 40)
    expect((high, low), (8188, -8192), "extreme coefficients")
    expect(model.beam_result([model.product(high, 65520)] * 9), 65535, "high saturation")
    expect(model.beam_result([model.product(low, 65520)] * 9), 0, "low saturation")


@test
def edge_cell():
    expect(model.position_to_cell(4095), (6, 63), "x = 4095")
    expect(model.coefficient(0, 1024, 0, 1024, 63, 0), 4032, "fx = 63")
    expect(model.coefficient(0, 0, 1024, 1024, 0, 63), 4032, "fy = 63")
    expect(model.bank_address(3, 6, 6), (0, 63), "corner (6, 6) of beam 3")
    expect(model.bank_address(3, 7, 7), (3, 63), "corner (7, 7) of beam 3")


@test
def integration_and_gather():
    full = [[4095] * model.CHANNELS]
    expect(model.integrate(full * 8, False)[0], 65520, "8x full scale")
    expect(model.integrate(full * 16, True)[0], 65520, "16x full scale")
    expect(model.integrate([[1] + [0] * 24] + [[0] * 25] * 7, False)[0], 2, "8x shift")
    pixels = list(range(100, 125))
    expect([model.gather(pixels, select) for select in (0, 24, 25, 31)], [100, 124, 0, 0],
           "gather")


@test
def unused_word_bits():
    pixels = [1000 + 17 * channel for channel in range(model.CHANNELS)]
    tap_select = [[(beam + tap) % 32 for tap in range(model.TAPS)] for beam in range(model.BEAMS)]
    words = [word([(index * 37 + tap * 11) % 4096 - 2048 for tap in range(9)])
             for index in range(model.TABLE_BEATS)]
    noisy = [value | (0xFFFFF << 108) for value in words]
    position = 1234 << 12 | 3000
    expect(model.period_output(pixels, position, model.banks_from_table(noisy), tap_select),
           model.period_output(pixels, position, model.banks_from_table(words), tap_select),
           "output with bits [127:108] set")


@test
def config_image():
    config = model.Config(enable=True, mode16=True, status_clear=False,
                          tap_select=[[(3 * beam + tap) % 32 for tap in range(9)]
                                      for beam in range(16)])
    image = config.image()
    expect(image & 0xFF, 0, "status field")
    expect(image >> 8 & 7, 3, "enable and mode16")
    expect(image >> 726, config.tap_select[15][8], "tap_select[15][8] in [730:726]")
    expect(image >> 11 & 31, config.tap_select[0][0], "tap_select[0][0] in [15:11]")
    expect(model.Config.from_image(image), config, "image round trip")


# TABLE LAYOUT

@test
def bank_mapping():
    even = [model.bank_address(5, 2 + dx, 4 + dy) for dx, dy in model.CORNER_OFFSETS]
    expect(even, [(0, 89), (1, 89), (2, 89), (3, 89)], "corners of cell (2, 4), beam 5")
    odd = [model.bank_address(5, 3 + dx, 5 + dy) for dx, dy in model.CORNER_OFFSETS]
    expect(odd, [(3, 89), (2, 90), (1, 93), (0, 94)], "corners of cell (3, 5), beam 5")

    for beam in range(model.BEAMS):
        for cx in range(7):
            for cy in range(7):
                banks = {model.bank_address(beam, cx + dx, cy + dy)[0]
                         for dx, dy in model.CORNER_OFFSETS}
                expect(len(banks), 4, f"banks of cell ({cx}, {cy})")


@test
def table_storage():
    dcu = model.Dcu()
    stimulus = Stimulus(dcu)
    stimulus.table(index_table())
    shadow = 1
    for beam, cx, cy in ((5, 2, 4), (5, 3, 5), (0, 0, 0), (15, 6, 6)):
        words = model.corner_words(dcu.sets[shadow], beam, cx, cy)
        wanted = [word([model.table_index(beam, cx + dx, cy + dy)])
                  for dx, dy in model.CORNER_OFFSETS]
        expect(words, wanted, f"corner words of beam {beam}, cell ({cx}, {cy})")


# CONTROL

def started(table_value=100, cycle=0):
    dcu = model.Dcu()
    stimulus = Stimulus(dcu, cycle)
    stimulus.configure(enable=True)
    stimulus.table(uniform_table(table_value))
    return dcu, stimulus


@test
def latency():
    dcu, stimulus = started()
    close = stimulus.period(start=True)
    dcu.advance(close + 28)
    expect(dcu.outputs, [], "outputs before the edge at close + 28")
    dcu.advance(close + 29)
    expect(len(dcu.outputs), 1, "outputs after the edge at close + 28")
    stimulus.cycle = close + 29
    stimulus.period()
    outputs = dcu.finish()
    expect([beat.cycle - beat.close for beat in outputs], [28, 28], "latency")
    expect(outputs[0].close, close, "close cycle")
    expect(results(outputs), [uniform_beat(100)] * 2, "data")


@test
def table_late_sequence():
    dcu, stimulus = started(100)
    for n in range(3):
        stimulus.period(start=n == 0)

    stimulus.period(start=True)
    expect(events(dcu, "table_late"), [stimulus.cycle - 20], "table_late at field 1")
    expect(dcu.late_count, 1, "late count")

    stimulus.table(uniform_table(200))
    expect(len(events(dcu, "table_discarded")), 1, "table 1 discarded")
    stimulus.period()
    stimulus.table(uniform_table(300))
    expect(dcu.pending, True, "table 2 pending")
    stimulus.period()
    stimulus.period(start=True)
    stimulus.period()

    wanted = [uniform_beat(100)] * 6 + [uniform_beat(300)] * 2
    expect(results(dcu.finish()), wanted, "tables used by fields 0, 1 and 2")
    expect(len(events(dcu, "table_late")), 1, "table_late events")
    expect((dcu.flags.table_late, dcu.late_count), (True, 0), "flag and late count")


@test
def late_count_saturates():
    dcu, stimulus = started(100)
    for n in range(17):
        stimulus.beats(1, 64, start=True)
    expect(dcu.late_count, 15, "late count after 16 late fields")
    for n in range(15):
        stimulus.table(uniform_table(200))
    expect((dcu.pending, dcu.late_count), (False, 0), "15 tables discarded")
    stimulus.table(uniform_table(300))
    expect(dcu.pending, True, "16th table pending")


@test
def misplaced_last():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200)[:500])
    expect(events(dcu, "table_error"), [stimulus.cycle - 1], "error at beat 499")
    expect(dcu.pending, False, "nothing pending")

    stimulus.table(index_table())
    position = cell_position(2, 5)
    stimulus.period(position=position, start=True)
    wanted = sum(model.table_index(beam, 2, 5) << (16 * beam) for beam in range(model.BEAMS))
    expect(results(dcu.finish()), [uniform_beat(100), wanted], "table after the error")


@test
def missing_last():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200), last=set())
    expect(len(events(dcu, "table_error")), 1, "error at beat 1,023")
    stimulus.table(uniform_table(400)[:10])
    expect((dcu.pending, dcu.discarding), (False, False), "discarded through t_last")
    expect((len(events(dcu, "table_error")), dcu.table_count), (1, 0), "after the discard")
    stimulus.table(uniform_table(300))
    stimulus.period(start=True)
    expect(results(dcu.finish()), [uniform_beat(100), uniform_beat(300)], "outputs")
    expect(dcu.flags.table_error, True, "table_error")


@test
def error_counts_as_late():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.period(start=True)
    expect(dcu.late_count, 1, "late count")
    stimulus.table(uniform_table(200)[:601])
    expect(dcu.late_count, 0, "late count after the error")
    stimulus.table(uniform_table(300))
    stimulus.period(start=True)
    expect(results(dcu.finish())[-1], uniform_beat(300), "field after the error")
    expect(events(dcu, "table_discarded"), [], "no complete table discarded")


def field_results(*values):
    return [uniform_beat(value) for value in values]


@test
def late_without_valid_set():
    dcu = model.Dcu()
    stimulus = Stimulus(dcu)
    stimulus.configure(enable=True)
    words = uniform_table(100)
    stimulus.table(words[:5], last=set())
    stimulus.period(start=True)
    expect((dcu.flags.table_late, dcu.late_count), (True, 1), "field start with no set")
    expect(dcu.flags.active_valid, False, "no valid set")
    stimulus.table(words[5:])
    expect((dcu.pending, dcu.late_count), (False, 0), "late table discarded")
    stimulus.table(uniform_table(200))
    expect(dcu.pending, True, "next table pending")
    stimulus.period(start=True)
    expect(results(dcu.finish()), [uniform_beat(200)], "outputs")


@test
def field_starts_before_first_beat():
    dcu = model.Dcu()
    stimulus = Stimulus(dcu)
    stimulus.configure(enable=True)
    stimulus.period(start=True)
    stimulus.period(start=True)
    expect((dcu.flags.table_late, dcu.late_count), (True, 0), "field starts before any beat")
    stimulus.table(uniform_table(100))
    expect(dcu.pending, True, "first table pending")
    stimulus.period(start=True)
    expect(results(dcu.finish()), [uniform_beat(100)], "outputs")

    # a first beat at the field start's edge comes after it, in either call order
    data = model.pack_samples([64] * model.CHANNELS)
    for table_first in (False, True):
        dcu = model.Dcu()
        dcu.configure(0, model.Config(enable=True))
        events_at_start = [(dcu.sample, (100, True, 0, data)), (dcu.table, (100, word([100]), False))]
        for call, arguments in events_at_start[::-1] if table_first else events_at_start:
            call(*arguments)
        expect(dcu.late_count, 0, f"beat and field start at one edge, table first {table_first}")


def errored_field(broken_table):
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200))
    stimulus.period(start=True)
    broken_table(stimulus)
    expect((dcu.flags.table_error, dcu.late_count, dcu.standing_discard), (True, 0, True),
           "after the broken table")
    stimulus.period(start=True)
    expect((dcu.flags.table_late, dcu.late_count, dcu.standing_discard), (True, 0, False),
           "field start after the broken table")
    for value in (400, 500):
        stimulus.table(uniform_table(value))
        expect(dcu.pending, True, f"table {value} pending")
        stimulus.period(start=True)
    expect(results(dcu.finish()), field_results(100, 200, 200, 400, 500),
           "tables of fields 1 to 5")
    expect(len(events(dcu, "table_late")), 1, "table_late events")


@test
def misplaced_last_stands_for_next_field():
    errored_field(lambda stimulus: stimulus.table(uniform_table(300)[:601]))


@test
def missing_last_stands_for_next_field():
    errored_field(lambda stimulus: stimulus.table(uniform_table(300) + [word([300])],
                                                  last={model.TABLE_BEATS}))


@test
def second_error_before_field_start():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200)[:10])
    stimulus.table(uniform_table(200)[:20])
    expect((len(events(dcu, "table_error")), dcu.late_count), (2, 0), "two errors")
    stimulus.period(start=True)
    expect(dcu.late_count, 0, "late count after the field start")
    stimulus.table(uniform_table(300))
    expect(dcu.pending, True, "next table pending")


@test
def field_start_ends_standing_discard():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200)[:10])
    stimulus.table(uniform_table(300))
    stimulus.period(start=True)
    expect((dcu.late_count, dcu.standing_discard), (0, False), "swap with a standing discard")
    stimulus.period(start=True)
    expect(dcu.late_count, 1, "late field after the swap")
    stimulus.table(uniform_table(400))
    expect(dcu.pending, False, "late table discarded")

    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.table(uniform_table(200)[:10])
    dcu.reset(stimulus.cycle)
    stimulus.cycle += 10
    expect(dcu.standing_discard, False, "standing discard after a reset")
    stimulus.table(uniform_table(300)[:5], last=set())
    stimulus.period(start=True)
    expect(dcu.late_count, 1, "late field after the reset")


def table_at_field_start(dcu, stimulus, words):
    start = stimulus.cycle + len(words) - 1
    stimulus.table(words[:-1], last=set())
    dcu.sample(start, True, 0, model.pack_samples([64] * model.CHANNELS))
    dcu.table(start, words[-1], True)
    stimulus.cycle = start + 1
    stimulus.beats(7, 64)


@test
def table_ends_at_field_start():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    table_at_field_start(dcu, stimulus, uniform_table(200))
    expect((dcu.pending, dcu.late_count, dcu.flags.table_late), (False, 0, True),
           "complete table at a late field start")

    stimulus.table(uniform_table(300)[:10])
    expect(dcu.standing_discard, True, "error before the field start")
    table_at_field_start(dcu, stimulus, uniform_table(400)[:20])
    expect((dcu.late_count, dcu.standing_discard), (0, True),
           "error at a field start that used the earlier one")
    stimulus.period(start=True)
    expect(dcu.late_count, 0, "late count after the following field start")
    stimulus.table(uniform_table(500))
    stimulus.period(start=True)
    expect(results(dcu.finish()), field_results(100, 100, 100, 100, 500),
           "tables of the fields")

    dcu = model.Dcu()
    stimulus = Stimulus(dcu)
    stimulus.configure(enable=True)
    stimulus.table(uniform_table(100)[:5], last=set())
    stimulus.period(start=True)
    stimulus.table(uniform_table(100)[:25])
    expect((dcu.late_count, dcu.standing_discard), (0, False), "error as the late table")
    table_at_field_start(dcu, stimulus, uniform_table(200))
    expect((dcu.late_count, dcu.pending), (0, False), "table at a field start with no set")
    stimulus.table(uniform_table(300))
    expect(dcu.pending, True, "next table pending")
    stimulus.period(start=True)
    expect(results(dcu.finish()), field_results(300), "only the third field runs")


def field_beat_cycle(start, n):
    return start + 5 * (n // 2) + n % 2


def reset_in_field_3(field_cycles, restart_table, restart):
    """Core reset 500 cycles before field 4. The DMA starts over at cycle restart(starts)
    with restart_table and then sends table t from 20 cycles into field t - 1. Table t
    holds 100 t, so each output names its table."""
    data = model.pack_samples([64] * model.CHANNELS)
    starts = [10000 + field_cycles * field for field in range(9)]
    reset = starts[3] - 500
    schedule = [(0, 0, "configure", model.Config(enable=True)),
                (reset, 0, "reset"),
                (reset + 40, 0, "configure", model.Config(enable=True))]

    def send(table, cycle):
        for index in range(model.TABLE_BEATS):
            if cycle + index < reset or cycle > reset:
                schedule.append((cycle + index, 1, "table", word([100 * table]),
                                 index == model.TABLE_BEATS - 1))
        return cycle + model.TABLE_BEATS

    for table, cycle in ((1, 100), (2, starts[0] + 20), (3, starts[1] + 20),
                         (4, starts[2] + 20)):
        send(table, cycle)
    ready = send(restart_table, restart(starts))
    for table in range(restart_table + 1, 10):
        ready = send(table, max(ready, starts[table - 2] + 20))

    for start in starts:
        for n in range(8 * field_cycles // 20):
            cycle = field_beat_cycle(start, n)
            if not reset <= cycle < reset + 20:
                schedule.append((cycle, 2, "sample", n == 0, 0, data))

    dcu = model.Dcu()
    for cycle, order, kind, *arguments in sorted(schedule, key=lambda event: event[:2]):
        getattr(dcu, kind)(cycle, *arguments)
    return dcu, starts, dcu.finish()


def check_fields(dcu, starts, outputs, field_cycles, first_running):
    for field, start in enumerate(starts, start=1):
        beats = [beat.data for beat in outputs if start <= beat.close < start + field_cycles]
        what = f"outputs of field {field} of {field_cycles} cycles"
        if field == 3:
            expect(set(beats), {uniform_beat(300)}, what)
        elif 4 <= field < first_running:
            expect(beats, [], what)
        else:
            expect(beats, [uniform_beat(100 * field)] * (field_cycles // 20), what)
    expect(len(events(dcu, "table_late")), first_running - 4, "late fields")
    expect(dcu.late_count, 0, "late count at the end")


@test
def reset_before_field_start():
    for field_cycles, first_running in ((2400, 5), (1200, 8)):
        dcu, starts, outputs = reset_in_field_3(field_cycles, 4, lambda starts: starts[3] - 488)
        check_fields(dcu, starts, outputs, field_cycles, first_running)


@test
def restart_after_field_start():
    # table 5 from 200 cycles into field 4, or table 8 from 200 cycles into field 7
    for field_cycles, restart_table, first_running in ((2400, 5, 5), (1200, 5, 6),
                                                       (2400, 8, 8), (1200, 8, 9)):
        dcu, starts, outputs = reset_in_field_3(
            field_cycles, restart_table, lambda starts: starts[restart_table - 2] + 200)
        check_fields(dcu, starts, outputs, field_cycles, first_running)


@test
def short_period():
    dcu = model.Dcu()
    stimulus = Stimulus(dcu)
    stimulus.configure(enable=True)
    stimulus.table(index_table())
    stimulus.period(position=cell_position(1, 1), start=True)
    stimulus.beats(3, 200, position=cell_position(4, 1))
    stimulus.period(position=cell_position(3, 6), start=True)

    def index_beat(cx, cy):
        return sum(model.table_index(beam, cx, cy) << (16 * beam) for beam in range(16))

    expect(results(dcu.finish()), [index_beat(1, 1), index_beat(3, 6)], "outputs")
    expect(len(events(dcu, "short_period")), 1, "short_period events")


@test
def overrun():
    for gap, dropped in ((8, True), (15, True), (16, False)):
        dcu, stimulus = started(1024)
        stimulus.cycle = 5000
        first = stimulus.beats(8, 1, start=True, back_to_back=True)
        stimulus.beats(7, 2, back_to_back=True)
        stimulus.cycle = first + gap
        stimulus.beats(1, 2)
        stimulus.cycle += 20
        stimulus.period(3)

        wanted = [16, 48] if dropped else [16, 32, 48]
        expect(results(dcu.finish()), [uniform_beat(value) for value in wanted],
               f"outputs for periods closing {gap} cycles apart")
        expect(dcu.flags.overrun, dropped, f"overrun at {gap} cycles")


@test
def enable_sampling():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.beats(3, 64)
    stimulus.configure(enable=False)
    stimulus.beats(5, 64)
    stimulus.period()
    expect(dcu.running, False, "running after a disabled period start")
    stimulus.configure(enable=True)
    stimulus.period()
    expect(len(dcu.finish()), 2, "no output until the next field start")
    stimulus.period(start=True)
    expect(len(dcu.finish()), 3, "output after the field start")


@test
def mode_latched():
    dcu, stimulus = started(100)
    stimulus.beats(2, 64, start=True)
    stimulus.configure(enable=True, mode16=True)
    stimulus.beats(6, 64)
    close = stimulus.period(length=16)
    outputs = dcu.finish()
    expect(results(outputs), [uniform_beat(100)] * 2, "8x then 16x")
    expect(outputs[1].close, close, "16x period closes at its 16th beat")


@test
def status_clear_and_reset():
    dcu, stimulus = started(100)
    stimulus.period(start=True)
    stimulus.beats(2, 64)
    stimulus.period(start=True)
    expect(dcu.flags.status(), 0b11001010, "table_late, short_period, set B, valid")
    stimulus.configure(enable=True, status_clear=True)
    expect(dcu.flags.status(), 0b11000000, "status after status_clear")

    stimulus.period()
    dcu.reset(stimulus.cycle + 6)
    stimulus.cycle += 7
    expect(dcu.flags.status(), 0, "status after reset")
    stimulus.table(uniform_table(300))
    stimulus.period(start=True)
    expect((dcu.pending, dcu.flags.active_valid), (False, True), "swap while disabled")
    stimulus.configure(enable=True)
    stimulus.period()
    stimulus.period(start=True)
    expect(results(dcu.finish()), [uniform_beat(100)] * 2 + [uniform_beat(300)],
           "period in flight at reset lost, output after configure and field start")


@test
def back_pressure():
    base = 5000
    for stall, wanted in ((64, [(64, 1), (65, 2), (84, 3), (104, 4), (124, 5)]),
                          (100, [(100, 1), (101, 2), (124, 5)])):
        dcu = model.Dcu(m_ready=lambda cycle: not base + 40 <= cycle < base + stall)
        stimulus = Stimulus(dcu)
        stimulus.configure(enable=True)
        stimulus.table(uniform_table(1024))
        stimulus.cycle = base
        for n in range(5):
            stimulus.period(n + 1, start=n == 0)

        outputs = dcu.finish()
        got = [(beat.cycle - base, beat.data) for beat in outputs]
        expect(got, [(cycle, uniform_beat(16 * n)) for cycle, n in wanted],
               f"outputs with m_ready low up to {stall}")
        drops = [cycle - base for cycle in events(dcu, "overflow")]
        expect(drops, [] if stall == 64 else [68, 88], "overflow drops")


@test
def protocol_errors():
    dcu, stimulus = started(100)
    try:
        stimulus.table(uniform_table(200)[:1])
    except model.ProtocolError as error:
        expect("pending" in str(error), True, "error while a set is pending")
    else:
        raise AssertionError("table beat accepted while a set is pending")

    stimulus.period(start=True)
    stimulus.table(uniform_table(200))
    close = stimulus.period()
    stimulus.beats(1, 64, start=True)
    try:
        dcu.table(close + 5, 0, False)
    except model.ProtocolError as error:
        expect("still read" in str(error), True, "error for a set in flight")
    else:
        raise AssertionError("table beat accepted into a set that is still read")


# GENERATED CASES

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise AssertionError(f"{path.name}: no final newline")
    for number, line in enumerate(lines[:-1], start=1):
        if len(line) != digits or line.strip("0123456789abcdef"):
            raise AssertionError(f"{path.name} line {number}: {line!r}")
    return [int(line, 16) for line in lines[:-1]]


def check_case(folder):
    counts = read_hex(folder / "counts.hex", 8)
    expect(len(counts), 4, "counts.hex lines")
    beat_count, table_count, output_count, mode16 = counts

    config_lines = read_hex(folder / "config.hex", 183)
    expect(len(config_lines), 1, "config.hex lines")
    image = config_lines[0]
    expect((image >> 731, image & 0xFF), (0, 0), "bits above 730 and status bits")
    config = model.Config.from_image(image)
    expect((config.enable, int(config.mode16)), (True, mode16), "enable and mode16")

    tables = [read_hex(folder / f"table_{k}.hex", 32) for k in range(table_count)]
    for k, words in enumerate(tables):
        expect(len(words), model.TABLE_BEATS, f"table_{k}.hex lines")
    expect((folder / f"table_{table_count}.hex").exists(), False, "extra table file")

    beat_words = read_hex(folder / "beats.hex", 82)
    expect(len(beat_words), beat_count, "beats.hex lines")
    expect(all(value >> 325 == 0 for value in beat_words), True, "bits [327:325] zero")
    beats = [(bool(value >> 324 & 1), value >> 300 & 0xFFFFFF, value & ((1 << 300) - 1))
             for value in beat_words]

    length = 16 if mode16 else 8
    starts = [n for n, beat in enumerate(beats) if beat[0]]
    expect(starts[0] if starts else None, 0, "first beat starts a field")
    expect(len(starts), table_count, "one table for each field")
    for first, end in zip(starts, starts[1:] + [beat_count]):
        expect((end - first) % length, 0, "field of whole periods")
        if (end - first) // length < (28 if mode16 else 56):
            raise AssertionError(f"field at beat {first} is too short")

    expected = read_hex(folder / "expected.hex", 64)
    expect(len(expected), output_count, "expected.hex lines")

    # Table 0 is loaded before the first beat and table k from 20 cycles into field k-1
    first_cycle = 2000
    cycles = [first_cycle + 5 * (n // 2) + n % 2 for n in range(beat_count)]
    schedule = [(0, 0, "configure", config)]
    for k, words in enumerate(tables):
        base = 100 if k == 0 else cycles[starts[k - 1]] + 20
        for index, value in enumerate(words):
            schedule.append((base + index, 1, "table", value, index == len(words) - 1))
    for cycle, beat in zip(cycles, beats):
        schedule.append((cycle, 2, "sample", *beat))
    schedule.sort(key=lambda event: event[:2])

    coverage = Coverage()
    coverage.add_beats(beats)
    dcu = model.Dcu(on_issue=coverage)
    for cycle, order, kind, *arguments in schedule:
        getattr(dcu, kind)(cycle, *arguments)
    outputs = dcu.finish()

    expect(len(outputs), beat_count // length, "every period sent")
    for n, (beat, wanted) in enumerate(zip(outputs, expected)):
        expect(f"{beat.data:064x}", f"{wanted:064x}", f"output beat {n}")
    expect([getattr(dcu.flags, name) for name in model.STICKY_FLAGS], [False] * 5,
           "sticky flags")
    return config, coverage


def cases_test(cases):
    def generated_cases():
        folders = {folder.name: folder for folder in sorted(cases.iterdir())
                   if folder.is_dir() and any(folder.glob("*.hex"))}
        expect(sorted(folders), ["halfload", "random", "workload"], "case folders")
        for name, folder in folders.items():
            config, coverage = check_case(folder)
            counts = coverage.counts
            selects = {select for row in config.tap_select for select in row}
            if name in ("workload", "halfload"):
                expect(selects >= set(range(25, 32)), True, f"{name}: selects 25 to 31")
                for axis, cells, fractions in (("x", coverage.cells_x, coverage.fractions_x),
                                               ("y", coverage.cells_y, coverage.fractions_y)):
                    expect(cells, set(range(7)), f"{name}: cells in {axis}")
                    expect({0, 63} <= fractions, True, f"{name}: fractions 0 and 63 in {axis}")
                for item in ("sample 0", "sample 4095", "in range"):
                    expect(counts.get(item, 0) > 0, True, f"{name}: {item}")
            else:
                for item in ("corner -2048", "corner 2047", "saturated low", "saturated high",
                             "tie, rounded up", "tie, rounded down", "k tie, c > 0",
                             "k tie, c < 0"):
                    expect(counts.get(item, 0) > 0, True, f"{name}: {item}")
    return generated_cases


# RUNNER

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    failures = 0
    for function in TESTS + [cases_test(arguments.cases)]:
        try:
            function()
        except Exception:
            failures += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            print(f"pass {function.__name__}")

    print(f"{len(TESTS) + 1 - failures} of {len(TESTS) + 1} passed")
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
