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


def test_short_window_is_open_unless_quiet():
    ddc = model.Downconverter()
    for _ in range(10):
        ddc.word([0, 0, 0, 0])
    assert ddc.close_window()[1] is False
    for _ in range(10):
        ddc.word([500, 0, 0, 0])
    assert ddc.close_window()[1] is True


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
