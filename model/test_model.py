# Cieza-CE model checks

import sys
from dataclasses import replace

import numpy as np

import cieza_model as model


def make_settings(**changes):
    values = dict(mid_channels=8, out_channels=4, tile_frames=1, layer_tiles=1,
                  sp_mult=1, sp_shift=0, tp_mult=1, tp_shift=0)
    values.update(changes)
    return model.Settings(**values)


def test_settings_word():
    settings = model.Settings(mid_channels=24, out_channels=16, tile_frames=4, layer_tiles=2,
                              sp_mult=0x1234, sp_shift=20, tp_mult=0xABCD, tp_shift=9,
                              keep_sp_weights=False, keep_tp_weights=True)
    assert settings.pack() == 0x126AF3682468000409B
    assert model.Settings.unpack(0x126AF3682468000409B) == settings


def test_settings_wrapped_counts():
    settings = make_settings(mid_channels=48, tile_frames=256, layer_tiles=65536,
                             keep_sp_weights=True)
    word = settings.pack()
    assert word == 0x800004000020000006
    assert model.Settings.unpack(word) == settings


def test_settings_clamp_field():
    # Bit 73 holds tp_clamp_full, and words without it are unchanged
    base = model.Settings(mid_channels=24, out_channels=16, tile_frames=4, layer_tiles=2,
                          sp_mult=0x1234, sp_shift=20, tp_mult=0xABCD, tp_shift=9,
                          keep_sp_weights=False, keep_tp_weights=True)
    full = replace(base, tp_clamp_full=True)
    assert base.pack() == 0x126AF3682468000409B
    assert full.pack() == 0x126AF3682468000409B | (1 << 73)
    assert model.Settings.unpack(full.pack()) == full
    assert model.temporal_low("C1", full) == -128
    assert model.temporal_low("C1", base) == -127
    for stepping in ("A0", "B0"):
        assert model.temporal_low(stepping, full) == model.temporal_low(stepping, base) == model.TEMPORAL_LOW[stepping]
    try:
        model.Settings.unpack(1 << 74)
    except ValueError:
        return
    raise AssertionError("bit 74 accepted in a settings word")


def test_settings_reserved_groups():
    for groups in (0, 7):
        try:
            model.Settings.unpack(groups)
        except ValueError:
            continue
        raise AssertionError(f"mid_groups {groups} accepted")


def test_requantizer_rounding():
    cases = [
        ((100, 1, 0), 100),
        ((3, 1, 1), 2),
        ((1, 1, 1), 1),
        ((-1, 1, 1), 0),
        ((-3, 1, 1), -1),
        ((5, 3, 2), 4),
        ((-5, 3, 2), -4),
        ((2_000_000, 65535, 31), 61),
        ((-2_000_000, 65535, 31), -61),
        ((1, 0x8000, 15), 1),
        ((-1, 0xFFFF, 16), -1),
    ]
    for arguments, expected in cases:
        assert model.requantize(*arguments) == expected, arguments


def test_requantizer_rails():
    assert model.requantize(127, 1, 0) == 127
    assert model.requantize(128, 1, 0) == 127
    assert model.requantize(-128, 1, 0) == -128
    assert model.requantize(-129, 1, 0) == -128
    assert model.requantize(253, 1, 1) == 127
    assert int(model.scale(255, 1, 1)) == 128
    assert model.requantize(-257, 1, 1) == -128
    assert int(model.scale(-258, 1, 1)) == -129
    assert model.requantize(-258, 1, 1) == -128


def test_b0_clamp_rails():
    low = model.TEMPORAL_LOW["B0"]
    assert model.TEMPORAL_LOW["A0"] == -128
    assert [int(model.clamp(value, low=low)) for value in (-129, -128, -127, 127, 128)] == [-127, -127, -127, 127, 127]
    assert int(model.clamp(-128)) == -128
    assert int(model.scale(-256, 1, 1)) == -128
    assert int(model.clamp(model.scale(-256, 1, 1), low=low)) == -127
    assert int(model.clamp(model.scale(-254, 1, 1), low=low)) == -127
    assert int(model.clamp(model.scale(-252, 1, 1), low=low)) == -126


def pair_layer(values):
    """One frame whose output channel o at beat n is values[n][o] before the clamp.

    The spatial kernel passes input channel m of the centre pixel through,
    and output channel o adds intermediate channels 2o and 2o + 1.
    """
    settings = make_settings(mid_channels=8, out_channels=4)
    spatial = np.zeros((8, 9, 16), dtype=np.int64)
    for channel in range(8):
        spatial[channel, 4, channel] = 1
    temporal = np.zeros((4, 3, 8), dtype=np.int64)
    for channel in range(4):
        temporal[channel, 0, 2 * channel:2 * channel + 2] = 1
    pixels = np.zeros((10, 18, 16), dtype=np.int64)
    for beat, row in enumerate(values):
        for channel, value in enumerate(row):
            first = max(-128, min(127, value))
            pixels[1 + beat // 16, 1 + beat % 16, 2 * channel:2 * channel + 2] = [first, value - first]
    return settings, spatial, temporal, model.pack_frame(pixels)


def run_pair_layer(engine, values, clamp_full=False):
    settings, spatial, temporal, beats = pair_layer(values)
    settings = replace(settings, tp_clamp_full=clamp_full)
    engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial, engine.columns))
    engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
    return engine.run_layer(settings, beats)


def test_b0_clamp_and_flag():
    rails = [[-128, 128, -129, -127], [127, -127, 0, 5]]
    for columns in model.LEGAL_COLUMNS:
        a0 = model.Engine(columns)
        b0 = model.Engine(columns, stepping="B0")

        # expect 0x80 only in A0 and the flag only in B0
        a0_result = run_pair_layer(a0, rails)
        b0_result = run_pair_layer(b0, rails)
        assert np.array_equal(a0_result.temporal_scaled[0][:2], np.array(rails)), columns
        assert a0_result.beats[:2] == [0x81807F80, 0x0500817F], columns
        assert b0_result.beats[:2] == [0x81817F81, 0x0500817F], columns
        assert a0_result.beats[2:] == b0_result.beats[2:]
        assert not a0_result.saturated and not a0.saturation
        assert b0_result.saturated and b0.saturation

        # keep the flag over a layer within -127..127, clear it by a core reset
        in_range = run_pair_layer(b0, [[-127, 127, -127, 127]])
        assert not in_range.saturated and b0.saturation
        assert in_range.beats[0] == 0x7F817F81
        b0.reset()
        assert not b0.saturation
        in_range = run_pair_layer(b0, [[-127, 127, -127, 127]])
        assert not in_range.saturated and not b0.saturation

        # set the flag by an exact -128 alone, on each lane
        for lane in range(4):
            b0.reset()
            values = [[0, 0, 0, 0]]
            values[0][lane] = -128
            result = run_pair_layer(b0, values)
            assert result.saturated and b0.saturation, (columns, lane)
            assert (result.beats[0] >> (8 * lane)) & 0xFF == 0x81, (columns, lane)


def test_c1_clamp_by_layer():
    rails = [[-128, 128, -129, -127], [127, -127, 0, 5]]
    for columns in model.LEGAL_COLUMNS:
        c1 = model.Engine(columns, stepping="C1")

        # expect B0's beats with the field clear and A0's with it set
        symmetric = run_pair_layer(c1, rails)
        assert symmetric.beats[:2] == [0x81817F81, 0x0500817F], columns
        assert symmetric.saturated and c1.saturation
        full = run_pair_layer(c1, rails, clamp_full=True)
        assert full.beats[:2] == [0x81807F80, 0x0500817F], columns
        assert full.saturated

        # A0 and B0 ignore the field
        for stepping, first in (("A0", 0x81807F80), ("B0", 0x81817F81)):
            engine = model.Engine(columns, stepping=stepping)
            assert run_pair_layer(engine, rails, clamp_full=True).beats[0] == first, (columns, stepping)

        # set the flag by an exact -128 alone under A0's clamp, on each lane
        for lane in range(4):
            c1.reset()
            values = [[0, 0, 0, 0]]
            values[0][lane] = -128
            result = run_pair_layer(c1, values, clamp_full=True)
            assert result.saturated and c1.saturation, (columns, lane)
            assert (result.beats[0] >> (8 * lane)) & 0xFF == 0x80, (columns, lane)

        # keep the flag clear on -127 and 127 under either clamp
        c1.reset()
        for clamp_full in (True, False):
            result = run_pair_layer(c1, [[-127, 127, -127, 127]], clamp_full=clamp_full)
            assert not result.saturated and not c1.saturation
            assert result.beats[0] == 0x7F817F81


def test_b0_spatial_clamp_unchanged():
    # An intermediate value of -128 passes the spatial requantizer in B0 too
    engine = model.Engine(8, stepping="B0")
    settings, spatial, temporal, beats = pair_layer([[-128, 0, 0, 0]])
    engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial, 8))
    engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
    result = engine.run_layer(settings, beats)
    assert result.intermediate[0][0, 0] == -128
    assert result.temporal_scaled[0][0, 0] == -128


def test_frame_packing():
    pixels = np.zeros((10, 18, 16), dtype=np.int64)
    pixels[2, 5, 3] = -7
    beats = model.pack_frame(pixels)
    assert len(beats) == 180
    assert beats[41] == 0xF9 << 24
    assert sum(1 for beat in beats if beat) == 1
    assert np.array_equal(model.unpack_frame(beats), pixels)


def test_spatial_layout_eight_columns():
    weights = np.zeros((16, 9, 16), dtype=np.int64)
    weights[9, 4, 6] = 5
    words = model.pack_spatial_weights(weights, 8)
    assert len(words) == 72 == model.spatial_word_count(16, 8)
    assert words[53] == 5 << 48
    assert sum(1 for word in words if word) == 1
    assert np.array_equal(model.unpack_spatial_weights(words, 16, 8), weights)


def test_spatial_layout_six_columns():
    weights = np.zeros((8, 9, 16), dtype=np.int64)
    weights[7, 2, 13] = -1
    words = model.pack_spatial_weights(weights, 6)
    assert len(words) == 54 == model.spatial_word_count(8, 6)
    assert words[35] == 0xFF << 104
    assert sum(1 for word in words if word) == 1
    assert model.spatial_word_count(48, 6) == 216
    assert model.spatial_word_count(48, 8) == 216


def test_temporal_layout():
    weights = np.zeros((8, 3, 16), dtype=np.int64)
    weights[6, 1, 9] = -2
    words = model.pack_temporal_weights(weights)
    assert len(words) == 24 == model.temporal_word_count(16, 8)
    assert words[18] == 0xFE << 72
    assert sum(1 for word in words if word) == 1
    assert np.array_equal(model.unpack_temporal_weights(words, 16, 8), weights)
    assert model.temporal_word_count(48, 16) == 144


def test_spatial_window():
    for columns in model.LEGAL_COLUMNS:
        engine = model.Engine(columns)
        weights = np.zeros((8, 9, 16), dtype=np.int64)
        weights[0, 0, 0] = 3
        weights[0, 4, 0] = 3
        engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(weights, columns))
        pixels = np.zeros((10, 18, 16), dtype=np.int64)
        pixels[1, 1, 0] = 2

        # expect the centre tap at pixel (0, 0) and the corner tap at (1, 1)
        accumulators = engine.spatial_frame(model.pack_frame(pixels), make_settings())
        expected = np.zeros((128, 8), dtype=np.int64)
        expected[0, 0] = 6
        expected[17, 0] = 6
        assert np.array_equal(accumulators, expected), columns


def test_slot_rotation_and_taps():
    settings = make_settings(tile_frames=4, layer_tiles=2)
    spatial = np.zeros((8, 9, 16), dtype=np.int64)
    spatial[0, 4, 0] = 1
    spatial[1, 0, 1] = 2
    temporal = np.zeros((4, 3, 8), dtype=np.int64)
    temporal[0, :, 0] = [1, 2, 4]
    temporal[1, 0, 1] = 1
    temporal[2, 2, 0] = -1

    # one level per frame in channel 0, a single pixel in channel 1
    beats = []
    for level in (10, 20, 30, 40, 5, 6, 7, 8):
        pixels = np.zeros((10, 18, 16), dtype=np.int64)
        pixels[:, :, 0] = level
        pixels[0, 0, 1] = 3
        beats += model.pack_frame(pixels)

    # expect taps cleared at each tile start and 180 clamped to 127
    expected_zero = [10, 40, 110, 127, 5, 16, 39, 46]
    expected_two = [0, 0, -10, -20, 0, 0, -5, -6]
    for columns in model.LEGAL_COLUMNS:
        engine = model.Engine(columns)
        engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial, columns))
        engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
        result = engine.run_layer(settings, beats)
        assert len(result.beats) == 8 * 128
        assert result.last == ([False] * 127 + [True]) * 8
        for frame in range(8):
            first = result.beats[128 * frame]
            other = result.beats[128 * frame + 5]
            channel_two = expected_two[frame] & 0xFF
            assert first == (channel_two << 16) | (6 << 8) | expected_zero[frame], (columns, frame)
            assert other == (channel_two << 16) | expected_zero[frame], (columns, frame)


def test_weights_needed_at_layer_start():
    engine = model.Engine(8)
    engine.load_weights(model.SPATIAL_DESTINATION, [0] * 36)
    beats = [0] * 180
    try:
        engine.run_layer(make_settings(), beats)
    except RuntimeError:
        pass
    else:
        raise AssertionError("layer ran without temporal weights")

    # keep both memories on the next layer
    engine.load_weights(model.TEMPORAL_DESTINATION, [0] * 6)
    engine.run_layer(make_settings(), beats)
    engine.run_layer(make_settings(keep_sp_weights=True, keep_tp_weights=True), beats)


def direct_layer(settings, frames, spatial, temporal, low=-128):
    """The layer straight from the arithmetic definitions, without memories or slots."""
    intermediate = []
    outputs = []
    for index, pixels in enumerate(frames):
        accumulators = np.zeros((8, 16, settings.mid_channels), dtype=np.int64)
        for row_offset in range(3):
            for column_offset in range(3):
                window = pixels[row_offset:row_offset + 8, column_offset:column_offset + 16, :]
                accumulators += window @ spatial[:settings.mid_channels, 3 * row_offset + column_offset, :].T
        intermediate.append(model.requantize(accumulators.reshape(128, -1), settings.sp_mult, settings.sp_shift))

        frame_in_tile = index % settings.tile_frames
        total = np.zeros((128, settings.out_channels), dtype=np.int64)
        for tau in range(min(3, frame_in_tile + 1)):
            total += intermediate[index - tau] @ temporal[:, tau, :].T
        outputs.append(np.clip(model.scale(total, settings.tp_mult, settings.tp_shift), low, 127))
    return outputs


def test_against_direct_definition():
    generator = np.random.default_rng(7)
    for mid_channels, out_channels in ((8, 4), (16, 12), (40, 8), (48, 16)):
        settings = make_settings(mid_channels=mid_channels, out_channels=out_channels,
                                 tile_frames=3, layer_tiles=2, sp_mult=35000, sp_shift=25,
                                 tp_mult=35000, tp_shift=24)
        frames = [generator.integers(-128, 128, (10, 18, 16)) for _ in range(settings.frames)]
        spatial = generator.integers(-128, 128, (48, 9, 16))
        temporal = generator.integers(-128, 128, (out_channels, 3, mid_channels))
        expected = direct_layer(settings, frames, spatial, temporal)
        beats = [beat for pixels in frames for beat in model.pack_frame(pixels)]

        # fill the dropped rows of the last group with other weights
        for columns in model.LEGAL_COLUMNS:
            rows = model.spatial_groups(mid_channels, columns) * columns
            engine = model.Engine(columns)
            engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial[:rows], columns))
            engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
            result = engine.run_layer(settings, beats)
            for frame, values in enumerate(expected):
                assert result.beats[128 * frame:128 * (frame + 1)] == model.pack_output(values), (mid_channels, columns, frame)


def test_b0_against_direct_definition():
    generator = np.random.default_rng(11)
    settings = make_settings(mid_channels=16, out_channels=16, tile_frames=2, layer_tiles=1,
                             sp_mult=35000, sp_shift=25, tp_mult=35000, tp_shift=24)
    frames = [generator.integers(-128, 128, (10, 18, 16)) for _ in range(settings.frames)]
    spatial = generator.integers(-128, 128, (48, 9, 16))
    temporal = generator.integers(-128, 128, (16, 3, 16))
    expected = direct_layer(settings, frames, spatial, temporal, low=-127)
    beats = [beat for pixels in frames for beat in model.pack_frame(pixels)]
    for columns in model.LEGAL_COLUMNS:
        rows = model.spatial_groups(16, columns) * columns
        engine = model.Engine(columns, stepping="B0")
        engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial[:rows], columns))
        engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
        result = engine.run_layer(settings, beats)
        scaled = np.concatenate(result.temporal_scaled)
        assert np.count_nonzero(scaled <= -128) and np.count_nonzero(scaled >= 128), "layer does not saturate"
        assert result.saturated and engine.saturation
        for frame, values in enumerate(expected):
            assert result.beats[128 * frame:128 * (frame + 1)] == model.pack_output(values), (columns, frame)


def test_c1_against_direct_definition():
    generator = np.random.default_rng(13)
    frames = [generator.integers(-128, 128, (10, 18, 16)) for _ in range(2)]
    spatial = generator.integers(-128, 128, (48, 9, 16))
    temporal = generator.integers(-128, 128, (16, 3, 16))
    beats = [beat for pixels in frames for beat in model.pack_frame(pixels)]
    for clamp_full, low in ((False, -127), (True, -128)):
        settings = make_settings(mid_channels=16, out_channels=16, tile_frames=2, layer_tiles=1,
                                 sp_mult=35000, sp_shift=25, tp_mult=35000, tp_shift=24, tp_clamp_full=clamp_full)
        expected = direct_layer(settings, frames, spatial, temporal, low=low)
        for columns in model.LEGAL_COLUMNS:
            rows = model.spatial_groups(16, columns) * columns
            engine = model.Engine(columns, stepping="C1")
            engine.load_weights(model.SPATIAL_DESTINATION, model.pack_spatial_weights(spatial[:rows], columns))
            engine.load_weights(model.TEMPORAL_DESTINATION, model.pack_temporal_weights(temporal))
            result = engine.run_layer(settings, beats)
            scaled = np.concatenate(result.temporal_scaled)
            assert np.count_nonzero(scaled <= -128) and np.count_nonzero(scaled >= 128), "layer does not saturate"
            assert result.saturated and engine.saturation
            for frame, values in enumerate(expected):
                assert result.beats[128 * frame:128 * (frame + 1)] == model.pack_output(values), (clamp_full, columns, frame)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        print(f"{name} ...", end=" ", flush=True)
        function()
        print("ok")
    print(f"{len(tests)} model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
