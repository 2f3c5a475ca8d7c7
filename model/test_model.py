import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dbf_model as model  # noqa: E402
import gen_cases  # noqa: E402


def test_package_constants_are_read():
    text = (model.ROOT / "rtl" / "dbf_pkg.sv").read_text()
    for name in ("ALIGN_WRITE_CYCLE", "FRAME_AT_TILE0", "INGRESS_TO_TICK", "EGRESS_PIPE", "APPLY_MARKER_FRAMES"):
        assert f"localparam int {name} = {model.PKG[name]};" in text


def test_nco_quadrants():
    top = model.QUARTER[255]
    low = model.QUARTER[0]
    assert model.nco(0) == (top, low)
    assert model.nco(1 << 30) == (-low, top)
    assert model.nco(2 << 30) == (-top, -low)
    assert model.nco(3 << 30) == (low, -top)


def test_stimulus_hash_is_fixed():
    # the testbench computes the same numbers; a change here must change both
    assert model.mix(0) == 0
    assert model.mix(1) == 0x688990C0
    stimulus = model.Stimulus(seed=5)
    stimulus.tone_step[2][1] = 0x12345678
    stimulus.amplitude[2][1] = 1500
    stimulus.noise[2][1] = 100
    assert [stimulus.sample(2, 1, c) for c in (0, 1, 1000)] == [-35, 602, 999]


def test_dc_passes_at_unit_gain():
    ddc = model.Downconverter()
    ddc.load(0, 0)
    for _ in range(40):
        for _ in range(16):
            ddc.word([1000, -1000, 0, 2047])
        word, tainted = ddc.close_window()
    cosine = model.nco(0)[0]
    for element, sample in enumerate((1000, -1000, 0, 2047)):
        mixed = (sample * cosine) >> model.PKG["MIX_SHIFT"]
        assert abs(word[element][0] - mixed) <= 2
    assert not tainted


def test_third_output_of_a_long_window_skips_the_combs():
    regular = model.Downconverter()
    long = model.Downconverter()
    for ddc, count in ((regular, 16), (long, 24)):
        for word in range(count):
            ddc.word([300 + 7 * word, -200, 0, 1000])
    assert long.combs == regular.combs
    assert len(long.outputs) == 2
    assert long.close_window()[0] == regular.close_window()[0]


def test_window_without_b_keeps_its_history():
    ddc = model.Downconverter()
    for _ in range(3):
        for _ in range(16):
            ddc.word([500, -500, 250, 0])
        ddc.close_window()
    history = [list(b) for b in ddc.history_b]
    for _ in range(9):
        ddc.word([500, -500, 250, 0])
    ddc.close_window()
    assert [list(b) for b in ddc.history_b] == history
    assert ddc.history_a[0][0] != 0


def test_port_rule():
    assert not model.port_accepts(("reset",), 0)
    assert model.port_accepts(("run", False, True, 0), 0)
    assert model.port_accepts(("run", True, False, 0), 1)
    assert not model.port_accepts(("run", True, False, 0), 0)
    assert not model.port_accepts(("run", True, True, 0), 1)


def errors_chip():
    scenario = gen_cases.errors()
    return scenario, gen_cases.run_model(scenario)


def test_fifo_errors():
    scenario, chip = errors_chip()
    partial = sorted(len(frame.words) for frame in chip.frames
                     if len(frame.words) < model.BEAMS and frame.tick + 2 * model.FRAME < chip.end)
    assert partial == [1, 5]
    assert len(chip.sticky_events["underflow"]) == 3 + 3
    sets = [cycle for cycle, action in chip.sticky_events["overflow"] if action == "set"]
    assert len(sets) == 1
    burst = next(c["cycle"] for c in scenario.commands if c["op"] == "burst" and c["cycle"] > sets[0] - 40)
    assert sets[0] == burst - 1 + model.FIFO_WORDS


def test_apply_holds_off_the_marker_apply():
    scenario = gen_cases.nco_phase()
    chip = gen_cases.run_model(scenario)
    requests = [event[1] for event in chip.events if event[0] == "apply_request"]
    applies = [(event[1], event[2]) for event in chip.events if event[0] == "apply"]
    for request in requests:
        landing = next(cycle for cycle, kinds in applies if cycle > request and "host" in kinds)
        assert not any(request + model.CROSSING_AFTER <= cycle < landing for cycle, _ in applies)


def test_delay_table_from_the_write_and_read_cycles():
    for tile in range(model.TILES):
        read = model.read_offset(tile)
        newest = max(window for window in range(10)
                     if (window + 2) * model.FRAME + model.ALIGN_WRITE_CYCLE < 9 * model.FRAME + read)
        assert model.newest_lag(tile) == 9 - newest
    delays = model.aligned_delays(2)
    windows = {delay + model.newest_lag(tile) for tile, delay in enumerate(delays)}
    assert len(windows) == 1


def test_collision_moves_the_write(monkeypatch):
    monkeypatch.setattr(model, "ALIGN_WRITE_CYCLE", model.read_offset(3))
    assert model.collision_tiles() == [3]
    assert model.newest_lag(3) == model.newest_lag(2) == model.newest_lag(4) + 1


def test_startup_matches_the_cycle_model():
    scenario = gen_cases.Scenario("startup", 11)
    steps = gen_cases.standard_stimulus(scenario)
    delays = model.aligned_delays(2)
    landing = gen_cases.bring_up(scenario, delays, steps)
    scenario.end = landing + 12 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    chip = gen_cases.run_model(scenario)
    frames = [frame for frame in chip.frames if frame.tick >= landing]
    first = next(position for position, frame in enumerate(frames) if frame.live)
    assert frames[first].live == 0xFF
    assert first == max(model.startup_frames(k, delays[k], after="enable") for k in range(model.TILES))


def test_startup_after_reset_is_two_frames_longer():
    for tile in range(model.TILES):
        for delay in (0, 5, 255):
            reset = model.startup_frames(tile, delay)
            assert reset == delay + model.newest_lag(tile) + 1
            assert model.startup_frames(tile, delay, after="enable") == reset - 2


def test_apply_at_an_open_landing_is_refused():
    scenario = gen_cases.Scenario("refused", 12)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    tick = scenario.tick_after(landing + 4 * model.FRAME)
    scenario.write(tick + 20, gen_cases.GLOBAL_APPLY, 1)
    scenario.end = tick + 4 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    with pytest.raises(ValueError, match="landing tick is open"):
        gen_cases.run_model(scenario)


def apply_after_tick(after, exact):
    scenario = gen_cases.Scenario("window", 12)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    tick = scenario.tick_after(landing + 4 * model.FRAME)
    write = tick + after - (0 if exact else model.ADDRESS_PHASE[1])
    scenario.add(write, "sequence", items=[{"write": True, "addr": gen_cases.GLOBAL_APPLY, "data": 1}],
                 exact=exact)
    scenario.end = tick + 5 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    chip = gen_cases.run_model(scenario)
    lands = [event[1] for event in chip.events if event[0] == "apply" and "host" in event[2]]
    return lands[-1] - tick


def test_landing_window_has_an_open_band():
    assert (gen_cases.LAST_EARLY, gen_cases.FIRST_LATE) == (9, 14)
    assert apply_after_tick(gen_cases.LAST_EARLY, exact=True) == 2 * model.FRAME
    assert apply_after_tick(gen_cases.FIRST_LATE, exact=True) == 3 * model.FRAME
    for after in range(gen_cases.LAST_EARLY + 1, gen_cases.FIRST_LATE):
        with pytest.raises(ValueError, match="landing tick is open"):
            apply_after_tick(after, exact=True)


def test_address_phase_bound_of_a_command():
    scenario = gen_cases.Scenario("bound", 1)
    spans = set()
    for ps in range(0, 2500, 50):
        scenario.fabric_ps = ps
        spans |= {scenario.address_phase(cycle)[0] - cycle for cycle in range(1000, 1010)}
    assert min(spans) >= model.ADDRESS_PHASE[0] and max(spans) == model.ADDRESS_PHASE[1]

    # the latest address phase that the testbench gives a command still lands with the second tick
    assert apply_after_tick(gen_cases.LAST_EARLY, exact=False) == 2 * model.FRAME
    with pytest.raises(ValueError, match="landing tick is open"):
        apply_after_tick(gen_cases.LAST_EARLY + 1, exact=False)
    scenario = gen_cases.apply_bound()
    assert landing_ticks(scenario) == [c["rule"] for c in scenario.commands if c["op"] == "landing"]


def test_apply_next_to_the_end_of_the_one_before_is_refused():
    scenario = gen_cases.Scenario("next", 14)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    scenario.write(landing + 4, gen_cases.GLOBAL_APPLY, 1)
    scenario.end = landing + 4 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    with pytest.raises(ValueError, match="next to the end"):
        gen_cases.run_model(scenario)


def test_fabric_phase_moved_during_an_apply_is_refused():
    scenario = gen_cases.Scenario("phase", 13)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    tick = scenario.tick_after(landing + 4 * model.FRAME)
    scenario.write(tick + 1, gen_cases.GLOBAL_APPLY, 1, timed=True)
    scenario.fabric_phase(tick + 30, 200)
    scenario.end = tick + 4 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    with pytest.raises(ValueError, match="phase moved"):
        gen_cases.run_model(scenario)


def landing_ticks(scenario):
    chip = gen_cases.run_model(scenario)
    landings = [command for command in scenario.commands if command["op"] == "landing"]
    for command in landings:
        gen_cases.landing_expectation(command, chip)
    return [command["tick"] for command in landings]


def test_apply_lands_whatever_the_traffic():
    busy = gen_cases.apply_traffic()
    idle = gen_cases.apply_traffic()
    for command in idle.commands:
        if command["op"] == "sequence":
            command["items"] = command["items"][:1]
    ticks = landing_ticks(busy)
    assert ticks == landing_ticks(idle)
    rules = [command["rule"] for command in busy.commands if command["op"] == "landing"]
    assert ticks == rules and len(ticks) == 13


def staged_write_behind_an_apply(position):
    scenario = gen_cases.Scenario("behind", 16)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    tick = scenario.tick_after(landing + 4 * model.FRAME)
    items = [{"write": True, "addr": gen_cases.GLOBAL_APPLY, "data": 1}]
    items += [{"write": True, "addr": gen_cases.weight_address(5, 0, 1, 1), "data": 0x12345678}] * 16
    items[position] = {"write": True, "addr": gen_cases.tile_address(2, gen_cases.TILE_PHASE), "data": 0x0ABCDEF0}
    scenario.add(tick + 1, "sequence", items=items, timed=True)
    scenario.end = tick + 4 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    return gen_cases.run_model(scenario)


def test_staged_write_after_the_commit_bound_is_left_out():
    # the commit bound holds with tile writes in every fabric cycle ahead of the staged write
    chip = staged_write_behind_an_apply(12)
    assert chip.tiles[2].staged[gen_cases.TILE_PHASE] == 0x0ABCDEF0
    assert chip.committed["tiles"][2][gen_cases.TILE_PHASE] == 0
    with pytest.raises(ValueError, match="commits"):
        staged_write_behind_an_apply(9)


def test_a_tile_transfer_that_meets_the_commit_frees_the_bus_later():
    def bus_free(word):
        chip = model.Chip(model.Stimulus(), [], 1000)
        items = [{"write": True, "addr": gen_cases.GLOBAL_APPLY, "data": 1}]
        items += [{"write": True, "addr": word, "data": 0}] * 8
        chip.schedule_bus({"cycle": 100, "op": "sequence", "items": items})
        return chip.bus_free

    # one fabric cycle is 2.5 sample cycles
    assert bus_free(gen_cases.weight_address(0, 0, 0, 0)) - bus_free(gen_cases.GLOBAL_BANK_ARM) in (2, 3)
def test_single_cycle_reset_leaves_the_station_words():
    scenario = gen_cases.reset_pulse()
    chip = gen_cases.run_model(scenario)
    beams = [word["beam"] for _, word in chip.leftovers]
    assert beams == [2, 7, 1, 6]
    assert all(word["valid"] and word["known"] for _, word in chip.leftovers)


def test_fabric_clock_stop_before_the_commit_is_refused():
    scenario = gen_cases.Scenario("stopped", 15)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    tick = scenario.tick_after(landing + 30 * model.FRAME)
    scenario.write(tick + 1, gen_cases.GLOBAL_APPLY, 1, timed=True)
    scenario.add(tick + 12, "fabric_clock", on=0)
    scenario.add(tick + 4 * model.FRAME, "fabric_clock", on=1)
    scenario.end = tick + 6 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    with pytest.raises(ValueError, match="before the commit"):
        gen_cases.run_model(scenario)


def test_tick_through_a_two_cycle_reset_leaves_the_startup_open():
    scenario = gen_cases.reset_sample()
    chip = gen_cases.run_model(scenario)
    opened = [event[1] for event in chip.events if event[0] == "startup_open"]
    assert len(opened) == 1
    frames = [frame for frame in chip.frames if frame.tick > opened[0] and not frame.uncertain]
    assert frames and all(frame.tainted for frame in frames[:4])


def test_tick_moves_over_the_whole_phase_range():
    scenario = gen_cases.tick_phase()
    chip = gen_cases.run_model(scenario)
    landings = [command for command in scenario.commands if command["op"] == "landing"]
    for command in landings:
        gen_cases.landing_expectation(command, chip)
    assert len(landings) == 35
    assert chip.ticks[-1] > scenario.end - 2 * model.FRAME

    # the next frame start is taken if it arrives from the cycle in which the FIFO is emptied on
    for command in landings:
        old, new = command["phases"]
        following = next(cycle for cycle in chip.ticks if cycle > command["tick"])
        interval = following - command["tick"]
        arrival = model.FRAME - model.INGRESS_TO_TICK - old
        if command.get("head"):
            assert interval == model.FRAME + ((new - old) & 31)
        elif new > old and arrival >= -model.RELOCK_LEAD:
            assert interval == model.FRAME + new - old
        else:
            assert interval == 2 * model.FRAME + new - old


def read_expectations(commands, release="1.3", end=1200):
    """Runs a script of bus commands on a chip with no samples or ingress, after a fabric
    reset ends at cycle 24, and returns each read item's expected value and mask."""
    script = [{"cycle": 24, "op": "fabric_reset", "level": 1}] + commands
    model.Chip(model.Stimulus(), script, end, release=release).run()
    reads = []
    for command in commands:
        items = command.get("items", [command] if command["op"] == "read" else [])
        reads += [(item["expect"], item["mask"]) for item in items
                  if not item.get("write") and not item.get("error") and item.get("trans", 2) == 2]
    return reads


status = gen_cases.status


def status_write(data):
    return {"write": True, "addr": gen_cases.GLOBAL_STATUS, "data": data}


def bus_error_bits(reads):
    return [(expect >> 5 & 1) if mask >> 5 & 1 else None for expect, mask in reads]


def test_every_error_response_sets_bus_error():
    commands = [{"cycle": 100 + 60 * position, "op": "sequence",
                 "items": [gen_cases.bad(name), status(), status_write(0x20), status()]}
                for position, name in enumerate(gen_cases.BAD_TRANSFERS)]
    bits = bus_error_bits(read_expectations(commands))
    assert bits == [1, 0] * len(gen_cases.BAD_TRANSFERS)


def test_bus_error_takes_the_later_of_a_set_and_a_clear():
    commands = [
        {"cycle": 100, "op": "sequence", "items": [status_write(0x20), gen_cases.bad("byte read"), status()]},
        {"cycle": 160, "op": "sequence", "items": [gen_cases.bad("COMMIT write"), status_write(0x20), status()]},
        {"cycle": 220, "op": "sequence", "items": [
            gen_cases.bad("unmapped global read"), status_write(0x1F), status(), status_write(0), status(),
            {"write": False, "addr": 0x020, "trans": 0}, {"write": False, "addr": 0x020, "trans": 1}, status()]},
        {"cycle": 320, "op": "sequence", "items": [status_write(0x20), {"write": False, "addr": 0x020, "trans": 0},
                                                    status()]},
    ]
    assert bus_error_bits(read_expectations(commands)) == [1, 0, 1, 1, 1, 0]


def test_fabric_reset_clears_bus_error_and_sample_reset_keeps_it():
    commands = [
        {"cycle": 40, "op": "sample_reset", "level": 1},
        {"cycle": 100, "op": "sequence", "items": [gen_cases.bad("unaligned read"), status()]},
        {"cycle": 200, "op": "sample_reset", "level": 0},
        {"cycle": 260, "op": "read", "addr": gen_cases.GLOBAL_STATUS},
        {"cycle": 400, "op": "sample_reset", "level": 1},
        {"cycle": 450, "op": "read", "addr": gen_cases.GLOBAL_STATUS},
        {"cycle": 500, "op": "fabric_reset", "level": 0},
        {"cycle": 530, "op": "fabric_reset", "level": 1},
        {"cycle": 530, "op": "sequence", "after_reset": model.FABRIC_RESET_RELEASE - 1,
         "items": [{"write": False, "addr": 0x020}, status(), gen_cases.bad("unmapped global read"), status()]},
    ]
    reads = read_expectations(commands)
    assert bus_error_bits(reads) == [1, 1, 1, 0, 0, 1]
    assert reads[3] == (0, model.MASK32)


def test_error_near_the_end_of_a_fabric_reset_leaves_bus_error_open():
    rise = 300 + model.BUS_START
    commands = [
        {"cycle": 100, "op": "sequence", "items": [gen_cases.bad("unaligned read"), status()]},
        {"cycle": 270, "op": "fabric_reset", "level": 0},
        {"cycle": 300, "op": "fabric_reset", "level": 1},
        {"cycle": rise + 11, "op": "read", "addr": 0x020},
        {"cycle": rise + 60, "op": "read", "addr": gen_cases.GLOBAL_STATUS},
        {"cycle": rise + 100, "op": "sequence", "items": [status_write(0x20), status()]},
    ]
    assert bus_error_bits(read_expectations(commands)) == [1, None, None, 0]


def test_release_1_2_reads_its_own_id_and_no_bus_error():
    def reads(release):
        commands = [{"cycle": 100, "op": "sequence",
                     "items": [{"write": False, "addr": 0x000}, gen_cases.bad("byte read"), status()]}]
        return read_expectations(commands, release)

    assert reads("1.2")[0] == (0x0DBF0001, model.MASK32)
    assert bus_error_bits(reads("1.2")[1:]) == [None]
    assert reads("1.3")[0] == (0x0DBF0002, model.MASK32)
    assert bus_error_bits(reads("1.3")[1:]) == [1]


def test_releases_differ_only_in_the_reads_of_id_and_status():
    charts = {}
    for release in model.RELEASES:
        scenario = gen_cases.errors()
        chip = gen_cases.run_model(scenario, release)
        frames = [(cycle, compare, [(word["real"], word["imag"]) for _, word in frame.out])
                  for cycle, compare, frame in chip.expected_frames()[0]]
        reads = [(record["addr"], record["command"]["expect"], record["command"]["mask"]) for record in chip.reads]
        charts[release] = frames, reads
    assert charts["1.2"][0] == charts["1.3"][0]
    changed = {addr for old, new in zip(charts["1.2"][1], charts["1.3"][1]) if old != new for addr in (old[0],)}
    assert changed == {0x000, gen_cases.GLOBAL_STATUS}


def test_mirror_shows_reset_values_through_a_sample_reset():
    scenario = gen_cases.mirror_reset()
    chip = gen_cases.run_model(scenario)
    spans = [span for span in chip.reset_spans if span[1] is not None and span[1] - span[0] >= 70]
    assert len(spans) == 64 + 4
    inside = before = 0
    for command in scenario.commands:
        if command["op"] != "read" or command["addr"] not in (0x014, 0x018, 0x01C):
            continue
        cycle = command["cycle"]
        start, stop = next(((a, b) for a, b in spans if a - 100 <= cycle <= b + 30), (None, None))
        if start is None:
            continue
        if start + model.STATUS_LAG <= cycle <= stop:
            inside += 1
            if command["addr"] == 0x014:
                assert command["mask"] >> 4 & 1 and not command["expect"] >> 4 & 1
            else:
                assert (command["low"], command["high"]) == (0, 0)
        elif cycle == start - 100 and command["addr"] == 0x014:
            before += 1
            assert command["mask"] >> 4 & 1 and command["expect"] >> 4 & 1
    assert inside > 3 * 64 and before == 64
    underflows = [cycle for cycle, action in chip.sticky_events["underflow"] if action == "set"]
    assert len(underflows) == 4
    for cycle in underflows:
        assert any(0 < start - cycle < 8 for start, _ in spans)


def test_count_across_the_start_of_a_sample_reset_may_be_either():
    chip = gen_cases.run_model(gen_cases.mirror_reset())
    start = chip.reset_spans[-1][0]
    history = [start - 70, start - 38, start - 6]
    assert chip.count_range(history, start + 4) == (0, 3)
    assert chip.count_range(history, start + model.STATUS_LAG) == (0, 0)
    assert chip.count_range(history, start - 20) == (1, 2)

def tick_phases(chip, scenario, low, high):
    base = scenario.ingress_base + model.INGRESS_TO_TICK
    return {(tick - base) % model.FRAME for tick in chip.ticks if low <= tick < high}


def settings_then_resets(fabric_cycle, rise):
    scenario = gen_cases.Scenario("settings", 21)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    cycle = gen_cases.phase_moves(scenario, landing + 24 * model.FRAME, [12])
    at = gen_cases.automatic_apply_after(scenario, cycle) + 3 * model.FRAME
    scenario.add(at - 40, "sample_reset", level=0)
    scenario.add(at + fabric_cycle, "fabric_reset", level=0)
    scenario.add(at + fabric_cycle + 30, "fabric_reset", level=1)
    scenario.add(at + rise, "sample_reset", level=1)
    scenario.end = at + rise + 12 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    return scenario, at + rise


def test_fabric_reset_that_falls_in_time_clears_the_settings():
    # the fabric reset's edge is processed in the cycle of the rise itself
    scenario, rise = settings_then_resets(0, model.PROCESS_DELAY + model.BUS_START)
    chip = gen_cases.run_model(scenario)
    assert chip.shadow["tick_phase"] == 0
    assert tick_phases(chip, scenario, rise, chip.end) == {0}


def test_fabric_reset_just_outside_the_open_band_clears_the_settings():
    scenario, rise = settings_then_resets(0, model.SETTINGS_FABRIC_SEEN + 1 + model.BUS_START)
    chip = gen_cases.run_model(scenario)
    assert chip.shadow["tick_phase"] == 0


def test_fabric_reset_near_the_end_of_a_sample_reset_is_refused():
    for rise in (model.SETTINGS_FABRIC_SEEN + model.BUS_START, model.BUS_START - 1):
        scenario, _ = settings_then_resets(0, rise)
        with pytest.raises(ValueError, match="whether the top keeps its settings is open"):
            gen_cases.run_model(scenario)


def test_later_fabric_reset_keeps_the_settings():
    scenario, _ = settings_then_resets(10, 0)
    chip = gen_cases.run_model(scenario)
    assert chip.shadow["tick_phase"] == 12


def test_sample_reset_after_a_fabric_reset_takes_the_reset_settings():
    scenario = gen_cases.reset_settings()
    chip = gen_cases.run_model(scenario)
    resets = chip.reset_spans[1:]
    assert len(resets) == 2
    first, second = (span[1] + model.RESET_RELEASE for span in resets)
    assert tick_phases(chip, scenario, first - 6 * model.FRAME, first - 120) == {12}
    assert tick_phases(chip, scenario, first, first + 20 * model.FRAME) == {0}
    assert tick_phases(chip, scenario, second, chip.end) == {0}
    assert chip.shadow == {"tick_phase": 0, "chain_head": 0, "pulse": 0}
    assert chip.locked


def test_start_state_leaves_the_expected_egress_as_it_is():
    with_start = gen_cases.power_up()
    without = gen_cases.power_up()
    without.commands = [command for command in without.commands if command["op"] != "start"]
    assert [command["op"] for command in with_start.commands].count("start") == 1
    first = gen_cases.run_model(with_start).expected_frames()
    second = gen_cases.run_model(without).expected_frames()
    assert [(cycle, compare) for cycle, compare, _ in first[0]] == [(cycle, compare) for cycle, compare, _ in second[0]]


def test_tick_that_leaves_chain_head_mode_sends_no_frame():
    scenario = gen_cases.Scenario("leave", 22)
    steps = gen_cases.standard_stimulus(scenario)
    landing = gen_cases.bring_up(scenario, model.aligned_delays(2), steps)
    cycle = landing + 8 * model.FRAME
    scenario.write(cycle, gen_cases.GLOBAL_CONTROL, 1 | 7 << 8)
    entered = scenario.apply(gen_cases.quiet_apply(scenario, cycle + 2 * model.FRAME))
    cycle = entered + 12 * model.FRAME
    scenario.write(cycle, gen_cases.GLOBAL_CONTROL, 7 << 8)
    scenario.apply(gen_cases.quiet_apply(scenario, cycle + 2 * model.FRAME))
    scenario.end = cycle + 16 * model.FRAME
    scenario.add(scenario.end - 8, "end")
    chip = gen_cases.run_model(scenario)
    left = [event[1] for event in chip.events if event[0] == "apply" and "host" in event[2]][-1]
    ticks = {frame.tick for frame in chip.frames}
    assert left > cycle
    assert left - model.FRAME in ticks
    assert left not in ticks
    assert any(tick > left for tick in ticks)
