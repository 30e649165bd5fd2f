#!/usr/bin/env python3
# Cieza-CE test case generator

import argparse
import copy
import math
import pathlib
import sys
from dataclasses import dataclass, field, replace

import numpy as np

import cieza_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SEED = 1066
RAILS = (-129, -128, 127, 128)


@dataclass
class Layer:
    settings: model.Settings
    frames: list
    spatial: np.ndarray = None
    temporal: np.ndarray = None
    spatial_share: float = None
    temporal_share: float = None
    rail_search: bool = False
    placements: list = field(default_factory=list)


@dataclass
class Case:
    name: str
    purpose: str
    layers: list = field(default_factory=list)
    flags: list = field(default_factory=list)


# Random data

def int8_values(generator, shape, spread, extremes=0.003):
    values = np.clip(np.rint(generator.normal(0.0, spread, shape)), -128, 127).astype(np.int64)

    # sprinkle a few full-scale values
    mask = generator.random(shape) < extremes
    values[mask] = generator.choice([-128, 127], size=int(mask.sum()))
    return values


def small_values(generator, shape, bound):
    return generator.integers(-bound, bound + 1, shape)


def zero_picture_edges(frame, sides):
    # The halo is sent as zeros where the tile touches the picture edge
    if "top" in sides:
        frame[0, :, :] = 0
    if "bottom" in sides:
        frame[-1, :, :] = 0
    if "left" in sides:
        frame[:, 0, :] = 0
    if "right" in sides:
        frame[:, -1, :] = 0
    return frame


def video_frames(generator, tiles, frames_per_tile, spread, tile_sides=None):
    frames = []
    for tile in range(tiles):
        sides = tile_sides[tile] if tile_sides else ()
        for _ in range(frames_per_tile):
            frame = int8_values(generator, (model.HALO_ROWS, model.HALO_COLUMNS, model.INPUT_CHANNELS), spread)
            frames.append(zero_picture_edges(frame, sides))
    return frames


def spatial_kernel(generator, spread=30):
    # Draw all 48 rows, so rows past mid_channels fill the dropped columns at six columns
    return int8_values(generator, (model.MAX_MID_CHANNELS, model.SPATIAL_TAPS, model.INPUT_CHANNELS), spread)


def temporal_kernel(generator, settings, spread=30):
    return int8_values(generator, (settings.out_channels, model.TEMPORAL_TAPS, settings.mid_channels), spread)


# Multiplier choice

def fit_multiplier(accumulators, share):
    """Multiplier and shift that saturate about `share` of the values."""
    magnitude = max(float(np.quantile(np.abs(accumulators), 1.0 - share)), 1.0)
    ratio = 127.5 / magnitude
    shift = min(31, max(0, math.floor(math.log2(0xFFFF / ratio))))
    multiplier = min(0xFFFF, max(1, round(ratio * (1 << shift))))
    return multiplier, shift


def saturated_share(scaled, low=-128):
    scaled = np.asarray(scaled)
    return float(np.mean((scaled < low) | (scaled > 127)))


def fit_rails(accumulators, share):
    """Multiplier near the fitted one that gives the most results on and just past both rails."""
    base, shift = fit_multiplier(accumulators, share)
    values = np.asarray(accumulators).reshape(-1)
    best = None
    for multiplier in range(max(1, base * 3 // 4), min(0xFFFF, base * 5 // 4) + 1):
        scaled = model.scale(values, multiplier, shift)
        hits = min(int(np.count_nonzero(scaled == rail)) for rail in RAILS)
        if best is None or hits > best[0]:
            best = (hits, multiplier)
    if best[0] < 2:
        raise RuntimeError("no multiplier gives results on both rails")
    return best[1], shift


def trial_run(engine, layer, settings):
    trial = copy.deepcopy(engine)
    load_layer_weights(trial, layer)
    return trial.run_layer(settings, frame_beats(layer.frames))


def calibrate(engine, layer):
    """Replace automatic multipliers by fitted ones, using trial runs of the layer."""
    settings = layer.settings
    if layer.spatial_share is not None:
        result = trial_run(engine, layer, settings)
        multiplier, shift = fit_multiplier(np.concatenate(result.spatial_accumulators), layer.spatial_share)
        settings = replace(settings, sp_mult=multiplier, sp_shift=shift)
    if layer.temporal_share is not None:
        result = trial_run(engine, layer, settings)
        accumulators = np.concatenate(result.temporal_accumulators)
        if layer.rail_search:
            multiplier, shift = fit_rails(accumulators, layer.temporal_share)
        else:
            multiplier, shift = fit_multiplier(accumulators, layer.temporal_share)
        settings = replace(settings, tp_mult=multiplier, tp_shift=shift)
    layer.settings = settings


# Cases

def workload_case(generator):
    settings = model.Settings(mid_channels=24, out_channels=16, tile_frames=4, layer_tiles=2,
                              sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    layer = Layer(settings,
                  video_frames(generator, 2, 4, 40, tile_sides=[("top", "left"), ("top",)]),
                  spatial_kernel(generator), temporal_kernel(generator, settings),
                  spatial_share=0.02, temporal_share=0.02)
    return Case("workload", "sustained throughput at the planned channel counts", [layer])


def channels_small_case(generator):
    settings = model.Settings(mid_channels=8, out_channels=4, tile_frames=3, layer_tiles=1,
                              sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    layer = Layer(settings, video_frames(generator, 1, 3, 40),
                  spatial_kernel(generator), temporal_kernel(generator, settings),
                  spatial_share=0.02, temporal_share=0.02)
    return Case("channels_small", "fewest channels, one spatial group and one temporal round", [layer])


def channels_large_case(generator):
    settings = model.Settings(mid_channels=48, out_channels=16, tile_frames=3, layer_tiles=1,
                              sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    layer = Layer(settings, video_frames(generator, 1, 3, 40, tile_sides=[("bottom", "right")]),
                  spatial_kernel(generator), temporal_kernel(generator, settings),
                  spatial_share=0.02, temporal_share=0.02)
    return Case("channels_large", "48 channels, all three words of a slot pixel", [layer])


def two_layers_case(generator):
    # first layer, ordinary data
    first_settings = model.Settings(mid_channels=16, out_channels=8, tile_frames=2, layer_tiles=1,
                                    sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    first = Layer(first_settings, video_frames(generator, 1, 2, 40),
                  spatial_kernel(generator), temporal_kernel(generator, first_settings),
                  spatial_share=0.02, temporal_share=0.02)

    # second layer, both memories reloaded, spatial shift 0
    second_settings = model.Settings(mid_channels=8, out_channels=12, tile_frames=2, layer_tiles=2,
                                     sp_mult=1, sp_shift=0, tp_mult=0, tp_shift=0)
    second = Layer(second_settings,
                   [small_values(generator, (10, 18, 16), 4) for _ in range(4)],
                   small_values(generator, (48, 9, 16), 3),
                   small_values(generator, (12, 3, 8), 2),
                   temporal_share=0.03)

    # third layer keeps both memories and reads 8 of the 12 output channels
    third_settings = model.Settings(mid_channels=8, out_channels=8, tile_frames=3, layer_tiles=1,
                                    sp_mult=3, sp_shift=4, tp_mult=1, tp_shift=0,
                                    keep_sp_weights=True, keep_tp_weights=True)
    third = Layer(third_settings, [small_values(generator, (10, 18, 16), 4) for _ in range(3)])
    return Case("two_layers", "weight reload between layers, then a layer that keeps both memories",
                [first, second, third])


def saturate_case(generator):
    settings = model.Settings(mid_channels=16, out_channels=16, tile_frames=3, layer_tiles=1,
                              sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    layer = Layer(settings, video_frames(generator, 1, 3, 40),
                  spatial_kernel(generator), temporal_kernel(generator, settings),
                  spatial_share=0.05, temporal_share=0.3, rail_search=True)
    return Case("saturate", "temporal clamp on both rails, results of exactly -129, -128, 127 and 128 before the clamp",
                [layer])


def short_case(generator):
    settings = model.Settings(mid_channels=8, out_channels=4, tile_frames=1, layer_tiles=1,
                              sp_mult=0, sp_shift=0, tp_mult=0, tp_shift=0)
    layer = Layer(settings, video_frames(generator, 1, 1, 40),
                  spatial_kernel(generator), temporal_kernel(generator, settings),
                  spatial_share=0.02, temporal_share=0.02)
    return Case("short", "one frame, for reset and ring tests", [layer])


CASE_BUILDERS = (workload_case, channels_small_case, channels_large_case,
                 two_layers_case, saturate_case, short_case)


# B0 cases
# Every B0 layer runs at 16/16/16 in one-frame tiles. The spatial kernel
# passes input channel m of the centre pixel to intermediate channel m, tap 0
# of the temporal kernel passes intermediate channel o to output channel o,
# and taps 1 and 2 are masked, so each result before the clamp is set by one
# activation through the temporal scale.

B0_TP_MULT = 0x8106
B0_TP_SHIFT = 15
B0_RAIL_BEATS = (0, 1, 2, 3, 62, 63, 64, 65, 124, 125, 126, 127)
B0_LAST = (-129, -128, 128, -129)


def b0_settings(frames):
    return model.Settings(mid_channels=16, out_channels=16, tile_frames=1, layer_tiles=frames,
                          sp_mult=1, sp_shift=0, tp_mult=B0_TP_MULT, tp_shift=B0_TP_SHIFT)


def b0_kernels(generator):
    # Rows past the 16 channels are read and dropped, so they stay random
    spatial = spatial_kernel(generator)
    spatial[:16] = 0
    for channel in range(16):
        spatial[channel, 4, channel] = 1

    # Taps 1 and 2 are masked in a one-frame tile, so they stay random
    temporal = int8_values(generator, (16, model.TEMPORAL_TAPS, 16), 30)
    temporal[:, 0, :] = np.eye(16, dtype=np.int64)
    return spatial, temporal


def b0_sources():
    """Activation giving each reachable result, and the activations that stay within -127..127."""
    activations = np.arange(-128, 128)
    results = model.scale(activations, B0_TP_MULT, B0_TP_SHIFT)
    source = {int(result): int(activation) for activation, result in zip(activations, results)}
    in_range = activations[(results >= -127) & (results <= 127)]
    return source, in_range


def b0_frame(generator, activations):
    """Haloed frame whose centre pixel of beat n carries activations[n]."""
    frame = int8_values(generator, (model.HALO_ROWS, model.HALO_COLUMNS, model.INPUT_CHANNELS), 40)
    frame[1:1 + model.TILE_ROWS, 1:1 + model.TILE_COLUMNS, :] = activations.reshape(model.TILE_ROWS, model.TILE_COLUMNS, 16)
    return frame


def b0_place(activations, placements, frame, beat, channel, value):
    source, _ = b0_sources()
    if value not in source:
        raise ValueError(f"no activation gives {value} at {B0_TP_MULT:#x}>>{B0_TP_SHIFT}")
    activations[beat, channel] = source[value]
    placements.append((frame, beat, channel, value))


def b0_in_range(generator):
    _, in_range = b0_sources()
    return generator.choice(in_range, size=(model.OUTPUT_BEATS, 16))


def b0_saturate_case(generator):
    spatial, temporal = b0_kernels(generator)
    placements = []

    # frame 0: every rail on every lane and round at the start, middle and end
    first = b0_in_range(generator)
    for index, beat in enumerate(B0_RAIL_BEATS):
        for channel in range(16):
            b0_place(first, placements, 0, beat, channel, RAILS[(index + channel) % len(RAILS)])

    # frame 1: activations over the whole INT8 range, ending saturated on every lane
    second = generator.integers(-128, 128, (model.OUTPUT_BEATS, 16))
    for channel in range(16):
        b0_place(second, placements, 1, model.OUTPUT_BEATS - 1, channel, B0_LAST[channel % model.LANES])
    layer = Layer(b0_settings(2), [b0_frame(generator, first), b0_frame(generator, second)],
                  spatial, temporal, placements=placements)
    return Case("saturate", "results of exactly -129, -128, 127 and 128 on every lane and round, then a frame over the whole range",
                [layer])


B0_CASE_BUILDERS = (b0_saturate_case,)


# C1 cases
# C1 layers are built as the B0 ones and differ in tp_clamp_full alone.
# Only the first layer of a case loads weights; the others keep both
# memories, so that the bench can run them in any order after it.

C1_ROUND_BEATS = (1, 40, 83, 127)


def c1_settings(frames, clamp_full, keep=True):
    return replace(b0_settings(frames), tp_clamp_full=clamp_full, keep_sp_weights=keep, keep_tp_weights=keep)


def c1_activations(generator, placements, frame, results):
    """In-range activations of one frame with the given results by (beat, channel)."""
    activations = b0_in_range(generator)
    for (beat, channel), value in sorted(results.items()):
        b0_place(activations, placements, frame, beat, channel, value)
    return activations


def c1_near_rails():
    """-127 and 127 on every channel at the round beats."""
    return {(beat, channel): (-127, 127)[(index + channel) % 2]
            for index, beat in enumerate(C1_ROUND_BEATS) for channel in range(16)}


def c1_layer(generator, settings, results, kernels=None):
    placements = []
    frames = []
    for frame, frame_results in enumerate(results):
        frames.append(b0_frame(generator, c1_activations(generator, placements, frame, frame_results)))
    spatial, temporal = kernels if kernels else (None, None)
    return Layer(settings, frames, spatial, temporal, placements=placements)


def c1_clamp_case(generator):
    kernels = b0_kernels(generator)
    layers = [c1_layer(generator, c1_settings(1, True, keep=False), [c1_near_rails()], kernels)]

    # B0's saturate layer: every rail on every lane and round, then the whole range
    placements = []
    first = b0_in_range(generator)
    for index, beat in enumerate(B0_RAIL_BEATS):
        for channel in range(16):
            b0_place(first, placements, 0, beat, channel, RAILS[(index + channel) % len(RAILS)])
    second = generator.integers(-128, 128, (model.OUTPUT_BEATS, 16))
    for channel in range(16):
        b0_place(second, placements, 1, model.OUTPUT_BEATS - 1, channel, B0_LAST[channel % model.LANES])
    layers.append(Layer(c1_settings(2, True), [b0_frame(generator, first), b0_frame(generator, second)],
                        placements=placements))

    # exactly -128 on one lane, once in each round, as its only saturation
    for lane in range(model.LANES):
        results = c1_near_rails()
        for round_index, beat in enumerate(C1_ROUND_BEATS):
            results[(beat, model.LANES * round_index + lane)] = -128
        layers.append(c1_layer(generator, c1_settings(1, True), [results]))

    # 128 alone, then -129 alone, on every lane
    for value in (128, -129):
        results = c1_near_rails()
        for round_index, beat in enumerate(C1_ROUND_BEATS):
            for lane in range(model.LANES):
                results[(beat, model.LANES * ((round_index + lane) % 4) + lane)] = value
        layers.append(c1_layer(generator, c1_settings(1, True), [results]))
    return Case("clamp", "A0's clamp from the setting: results at -127 and 127 only, every rail, "
                "-128 alone on each lane, 128 alone, -129 alone", layers)


def c1_dense_rails():
    """-128 or -129 on every lane of every beat, and 127 or 128 beside them."""
    results = {}
    for beat in range(model.OUTPUT_BEATS):
        for lane in range(model.LANES):
            round_index = (beat + lane) % 4
            results[(beat, model.LANES * round_index + lane)] = (-128, -129)[beat % 2]
            results[(beat, model.LANES * ((round_index + 2) % 4) + lane)] = (127, 128)[(beat // 2) % 2]
    return results


def c1_switch_case(generator):
    kernels = b0_kernels(generator)
    layers = []
    for index, clamp_full in enumerate((True, False, True, False)):
        settings = c1_settings(1, clamp_full, keep=index > 0)
        layers.append(c1_layer(generator, settings, [c1_dense_rails()], kernels if index == 0 else None))
    return Case("switch", "clamp settings 1, 0, 1 and 0 in turn, -128 or -129 on every lane of every beat", layers)


C1_CASE_BUILDERS = (c1_clamp_case, c1_switch_case)


# File contents

def frame_beats(frames):
    return [beat for frame in frames for beat in model.pack_frame(frame)]


def load_layer_weights(engine, layer):
    spatial_words = []
    temporal_words = []
    if layer.spatial is not None:
        rows = model.spatial_groups(layer.settings.mid_channels, engine.columns) * engine.columns
        spatial_words = model.pack_spatial_weights(layer.spatial[:rows], engine.columns)
        engine.load_weights(model.SPATIAL_DESTINATION, spatial_words)
    if layer.temporal is not None:
        temporal_words = model.pack_temporal_weights(layer.temporal)
        engine.load_weights(model.TEMPORAL_DESTINATION, temporal_words)
    return spatial_words, temporal_words


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def lane_round(channel):
    return channel % model.LANES, channel // model.LANES


def check_placements(case, index, layer, result, show=True):
    """Print the planned results before the clamp and check them in the model."""
    lines = {}
    for frame, beat, channel, value in layer.placements:
        found = int(result.temporal_scaled[frame][beat, channel])
        if found != value:
            raise RuntimeError(f"{case.name} layer {index} frame {frame} beat {beat} channel {channel}: "
                               f"{found} in place of {value}")
        lane, round_index = lane_round(channel)
        lines.setdefault((frame, beat), {}).setdefault(round_index, {})[lane] = value
    if not show:
        return
    for (frame, beat), rounds in sorted(lines.items()):
        text = ", ".join(f"round {round_index} lanes " + " ".join(f"{lane}:{value}" for lane, value in sorted(lanes.items()))
                         for round_index, lanes in sorted(rounds.items()))
        print(f"    frame {frame} beat {beat}: {text}")


def lane_hits(scaled, values):
    """Count of each value before the clamp by lane."""
    counts = []
    for lane in range(model.LANES):
        lane_values = scaled[:, lane::model.LANES]
        counts.append({value: int(np.count_nonzero(lane_values == value)) for value in values})
    return counts


def output_bytes(beats, channels):
    """Output channels of beats as unsigned bytes, (beats, channels)."""
    raw = b"".join(beat.to_bytes(model.OUTPUT_BEAT_BYTES, "little") for beat in beats)
    return np.frombuffer(raw, dtype=np.uint8).reshape(-1, model.OUTPUT_BEAT_BYTES)[:, :channels]


def check_c1_layer(case, index, settings, result):
    """Print the clamp's effect by lane and check that it shows in the output beats."""
    scaled = np.concatenate(result.temporal_scaled)
    outputs = output_bytes(result.beats, settings.out_channels)
    low = scaled <= -128
    print(f"    tp_clamp_full {int(settings.tp_clamp_full)}, saturation flag {int(result.saturated)}")
    for lane in range(model.LANES):
        lane_low = low[:, lane::model.LANES]
        lane_outputs = outputs[:, lane::model.LANES]
        at_minimum = int(np.count_nonzero(lane_outputs == 0x80))
        print(f"    lane {lane}: {int(np.count_nonzero(lane_low))} results at or below -128 "
              f"on {int(np.count_nonzero(lane_low.any(axis=1)))} beats, {at_minimum} outputs of 0x80")

        # expect 0x80 exactly where the A0 clamp meets a low result
        if at_minimum != (int(np.count_nonzero(lane_low)) if settings.tp_clamp_full else 0):
            raise RuntimeError(f"{case.name} layer {index} lane {lane}: {at_minimum} outputs of 0x80")
        if case.name == "switch" and not lane_low.any(axis=1).all():
            raise RuntimeError(f"{case.name} layer {index} lane {lane}: a beat has no result at or below -128")


def build_case(case, columns, stepping="A0"):
    engine = model.Engine(columns, stepping)
    settings_words = []
    flags = []
    counts = []
    spatial_words = []
    temporal_words = []
    activation_beats = []
    output_beats = []
    for index, layer in enumerate(case.layers):
        # check keep bits against loads
        if (layer.spatial is None) != layer.settings.keep_sp_weights:
            raise ValueError(f"{case.name} layer {index}: keep_sp_weights disagrees with the load")
        if (layer.temporal is None) != layer.settings.keep_tp_weights:
            raise ValueError(f"{case.name} layer {index}: keep_tp_weights disagrees with the load")

        # fit multipliers, then run the layer
        calibrate(engine, layer)
        settings = layer.settings
        spatial_load, temporal_load = load_layer_weights(engine, layer)
        beats = frame_beats(layer.frames)
        result = engine.run_layer(settings, beats)

        # collect file lines
        settings_words.append(settings.pack())
        counts += [settings.frames, len(spatial_load), len(temporal_load), len(result.beats)]
        spatial_words += spatial_load
        temporal_words += temporal_load
        activation_beats += beats
        output_beats += result.beats

        # report the layer
        spatial_scaled = model.scale(np.concatenate(result.spatial_accumulators), settings.sp_mult, settings.sp_shift)
        temporal_scaled = np.concatenate(result.temporal_scaled)
        rails = " ".join(f"{rail}:{int(np.count_nonzero(temporal_scaled == rail))}" for rail in RAILS)
        temporal_low = model.temporal_low(stepping, settings)
        print(f"  layer {index}: 16/{settings.mid_channels}/{settings.out_channels}, "
              f"{settings.layer_tiles} x {settings.tile_frames} frames, "
              f"sp {settings.sp_mult}>>{settings.sp_shift} saturates {100 * saturated_share(spatial_scaled):.1f}%, "
              f"tp {settings.tp_mult}>>{settings.tp_shift} saturates {100 * saturated_share(temporal_scaled, temporal_low):.1f}%, "
              f"rail hits {rails}")
        if case.name == "saturate" and min(int(np.count_nonzero(temporal_scaled == rail)) for rail in RAILS) == 0:
            raise RuntimeError("saturate case misses a rail value")

        # report and check the B0 results
        if stepping == "B0":
            flags.append(int(result.saturated))
            print(f"    saturation flag {int(result.saturated)}")
            check_placements(case, index, layer, result)
            for lane, hits in enumerate(lane_hits(temporal_scaled, RAILS)):
                print(f"    lane {lane} hits " + " ".join(f"{value}:{count}" for value, count in hits.items()))
            planned = result.temporal_scaled[0]
            for channel in range(settings.out_channels):
                missing = [rail for rail in RAILS if not np.any(planned[:, channel] == rail)]
                if missing:
                    lane, round_index = lane_round(channel)
                    raise RuntimeError(f"{case.name} misses {missing} on lane {lane} round {round_index} of frame 0")

        # report and check the C1 results
        if stepping == "C1":
            flags.append(int(result.saturated))
            check_placements(case, index, layer, result, show=False)
            check_c1_layer(case, index, settings, result)

    files = {
        "settings.hex": hex_lines(settings_words, 20),
        "counts.hex": hex_lines(counts, 8),
        "sp_wgt.hex": hex_lines(spatial_words, 64),
        "tp_wgt.hex": hex_lines(temporal_words, 32),
        "act.hex": hex_lines(activation_beats, 32),
        "out.hex": hex_lines(output_beats, 32),
    }
    if stepping in ("B0", "C1"):
        files["flag.hex"] = hex_lines(flags, 1)
        case.flags = flags
    cycles = sum(layer.settings.frames * 128 * model.spatial_cycles(layer.settings.mid_channels, columns)
                 for layer in case.layers)
    return files, cycles


def readme_text(cases, columns):
    lines = [
        ".. Generated by model/gen_cases.py; do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        f"These cases are written by ``model/gen_cases.py`` at {columns} spatial columns with",
        f"seed {SEED}, from the reference model in ``model/cieza_model.py``. You regenerate",
        "them with ``python3 model/gen_cases.py`` from the repository root, and",
        "``python3 model/gen_cases.py --check`` fails if any file differs from what the",
        "generator writes.",
        "",
        "Each case folder holds the files below, one value a line in hexadecimal,",
        "most significant digit first, with nothing else on the line. A layer",
        "whose keep bit is set adds no words to that memory's weight file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - width",
        "     - contents",
        "   * - ``settings.hex``",
        "     - 80 bits",
        "     - one settings word a layer in bits 72 to 0, upper bits zero",
        "   * - ``counts.hex``",
        "     - 32 bits",
        "     - four lines a layer: frames, spatial weight words loaded, temporal",
        "       weight words loaded (0 when the keep bit is set), output beats",
        "   * - ``sp_wgt.hex``",
        "     - 256 bits",
        "     - spatial weight loads of all layers in order, each from word 0",
        "   * - ``tp_wgt.hex``",
        "     - 128 bits",
        "     - temporal weight loads of all layers in order (``wgt_data`` bits 127 to 0)",
        "   * - ``act.hex``",
        "     - 128 bits",
        "     - activation beats, 180 a frame, all frames of all layers",
        "   * - ``out.hex``",
        "     - 128 bits",
        "     - expected output beats, 128 a frame, ``out_last`` on every 128th",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - layers (input/mid/out, tiles x frames)",
        "     - purpose",
    ]
    for case in cases:
        shapes = ", ".join(f"16/{layer.settings.mid_channels}/{layer.settings.out_channels} "
                           f"{layer.settings.layer_tiles}x{layer.settings.tile_frames}"
                           + (" with kept weights" if layer.spatial is None or layer.temporal is None else "")
                           for layer in case.layers)
        lines += [f"   * - ``{case.name}``", f"     - {shapes}", f"     - {case.purpose}"]
    return "\n".join(lines) + "\n"


def b0_readme_text(cases, columns):
    lines = [
        ".. Generated by model/gen_cases.py --stepping B0; do not edit.",
        "",
        "B0 test cases",
        "=============",
        "",
        f"These cases are written by ``model/gen_cases.py --stepping B0`` at {columns} spatial",
        f"columns with seed {SEED}, from the reference model in ``model/cieza_model.py``",
        "with the B0 clamp of -127..127. You regenerate them with ``python3",
        "model/gen_cases.py --stepping B0`` from the repository root, and ``--check``",
        "added to that command fails if any file differs from what the generator writes.",
        "",
        "The files have the format of the A0 cases in ``tests/cases``, and each case",
        "adds ``flag.hex`` with one line a layer: 1 when a result of that layer lies",
        "outside -127..127 before the clamp, else 0. Status bit 77 after a layer is",
        "the OR of these lines over the layers run since the last core reset.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - layers (input/mid/out, tiles x frames)",
        "     - flag by layer",
        "     - purpose",
    ]
    for case in cases:
        shapes = ", ".join(f"16/{layer.settings.mid_channels}/{layer.settings.out_channels} "
                           f"{layer.settings.layer_tiles}x{layer.settings.tile_frames}" for layer in case.layers)
        flags = " ".join(str(int(flag)) for flag in case.flags)
        lines += [f"   * - ``{case.name}``", f"     - {shapes}", f"     - {flags}", f"     - {case.purpose}"]

    # construction and placements
    lines += [
        "",
        "The layer runs in one-frame tiles with ``sp_mult`` 1, ``sp_shift`` 0,",
        f"``tp_mult`` {B0_TP_MULT:#06x} and ``tp_shift`` {B0_TP_SHIFT} (a scale of {B0_TP_MULT / (1 << B0_TP_SHIFT):.5f}). The spatial",
        "kernel passes input channel *m* of the centre pixel to intermediate",
        "channel *m*, tap 0 of the temporal kernel passes intermediate channel *o*",
        "to output channel *o*, and taps 1 and 2 are masked. The activation of",
        "beat *n*, channel *o* therefore sets the result before the clamp of",
        "output channel *o* at beat *n*, which lane *o* mod 4 computes in round",
        "*o* / 4 (integer division). The halo pixels, the kernel rows past 16",
        "channels and taps 1 and 2 hold random values that never reach a result.",
        "",
        "Frame 0 carries the results below before the clamp, the same in every",
        "round, and its other beats lie within -127..127. Frame 1 is drawn over",
        "the whole INT8 range of activations (results of -129 to 128), and its",
        "beat 127 ends every lane on a saturated result ("
        + ", ".join(str(value) for value in B0_LAST) + " on lanes 0 to 3",
        "in every round), so each lane's value register still holds a saturated",
        "value after the layer.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - beats of frame 0",
    ]
    lines += [f"     - lane {lane}" for lane in range(model.LANES)]
    for index in range(len(RAILS)):
        beats = ", ".join(str(beat) for beat in B0_RAIL_BEATS[index::len(RAILS)])
        lines.append(f"   * - {beats}")
        lines += [f"     - {RAILS[(index + lane) % len(RAILS)]}" for lane in range(model.LANES)]
    return "\n".join(lines) + "\n"


def c1_readme_text(cases, columns):
    lines = [
        ".. Generated by model/gen_cases.py --stepping C1; do not edit.",
        "",
        "C1 test cases",
        "=============",
        "",
        f"These cases are written by ``model/gen_cases.py --stepping C1`` at {columns} spatial",
        f"columns with seed {SEED}, from the reference model in ``model/cieza_model.py``",
        "with the clamp that each layer's ``tp_clamp_full`` selects. You regenerate",
        "them with ``python3 model/gen_cases.py --stepping C1`` from the repository",
        "root, and ``--check`` added to that command fails if any file differs from",
        "what the generator writes.",
        "",
        "The files have the format of the B0 cases in ``tests/cases_b0``, except that",
        "bit 73 of a line of ``settings.hex`` is the layer's ``tp_clamp_full``. With",
        "1 the expected outputs follow A0's clamp of -128..127, with 0 B0's clamp of",
        "-127..127. A line of ``flag.hex`` is 1 when a result of that layer lies",
        "outside -127..127 before the clamp, whichever clamp the layer runs.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - layers (input/mid/out, tiles x frames)",
        "     - ``tp_clamp_full`` by layer",
        "     - flag by layer",
        "     - purpose",
    ]
    for case in cases:
        shapes = ", ".join(f"16/{layer.settings.mid_channels}/{layer.settings.out_channels} "
                           f"{layer.settings.layer_tiles}x{layer.settings.tile_frames}" for layer in case.layers)
        clamps = " ".join(str(int(layer.settings.tp_clamp_full)) for layer in case.layers)
        flags = " ".join(str(int(flag)) for flag in case.flags)
        lines += [f"   * - ``{case.name}``", f"     - {shapes}", f"     - {clamps}", f"     - {flags}",
                  f"     - {case.purpose}"]

    # construction
    beats = ", ".join(str(beat) for beat in C1_ROUND_BEATS)
    lines += [
        "",
        "Every layer is built as the B0 ``saturate`` layer, so the activation of",
        "beat *n*, channel *o* sets the result before the clamp of output channel",
        "*o* at beat *n*, which lane *o* mod 4 computes in round *o* / 4. Only the",
        "first layer of a case loads weights, and the others keep both memories.",
        "",
        "In ``clamp``, layer 0 puts -127 and 127 on every channel at beats",
        f"{beats}, and every other result lies within -127..127. Layer 1 is",
        "drawn as the B0 ``saturate`` layer, with every rail on every lane and",
        "round in frame 0 and the whole range in frame 1. Layers 2 to 5 each carry",
        "exactly -128 on one lane (lanes 0 to 3), once in every round at those",
        "beats, as the layer's only results outside -127..127. Layers 6 and 7",
        "carry 128 alone and -129 alone on every lane at those beats.",
        "",
        "In ``switch``, every lane has -128 (even beats) or -129 (odd beats) in one",
        "round of every beat and 127 or 128 in another, so each output beat of the",
        "layer differs between the two clamps on every lane.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the Cieza-CE test cases from the reference model.")
    parser.add_argument("--columns", type=int, default=6, choices=model.LEGAL_COLUMNS)
    parser.add_argument("--stepping", default="A0", choices=model.STEPPINGS,
                        help="A0 cases, the B0 clamp and saturation flag cases, or the C1 clamp setting cases")
    parser.add_argument("--output", type=pathlib.Path,
                        help="case folder (default tests/cases, tests/cases_b0 for B0 or tests/cases_c1 for C1, "
                             "at six columns, else build/model/cases_columnsN, cases_b0_columnsN or cases_c1_columnsN)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    arguments = parser.parse_args()

    output = arguments.output
    if output is None:
        folder = {"A0": "cases", "B0": "cases_b0", "C1": "cases_c1"}[arguments.stepping]
        output = REPOSITORY / (f"tests/{folder}" if arguments.columns == 6 else f"build/model/{folder}_columns{arguments.columns}")

    # build every case from one seeded generator
    generator = np.random.default_rng(SEED)
    cases = []
    contents = {}
    total_cycles = 0
    builders = {"A0": CASE_BUILDERS, "B0": B0_CASE_BUILDERS, "C1": C1_CASE_BUILDERS}[arguments.stepping]
    for builder in builders:
        case = builder(generator)
        print(f"{case.name}:")
        files, cycles = build_case(case, arguments.columns, arguments.stepping)
        total_cycles += cycles
        print(f"  {cycles} spatial cycles at {arguments.columns} columns")
        cases.append(case)
        for name, text in files.items():
            contents[pathlib.Path(case.name) / name] = text
    write_readme = {"A0": readme_text, "B0": b0_readme_text, "C1": c1_readme_text}[arguments.stepping]
    contents[pathlib.Path("README.rst")] = write_readme(cases, arguments.columns)
    print(f"{total_cycles} spatial cycles in all cases")

    # compare with the files on disk
    if arguments.check:
        stale = [path for path, text in contents.items()
                 if not (output / path).is_file() or (output / path).read_text() != text]
        for path in stale:
            print(f"differs: {output / path}")
        print(f"{len(contents) - len(stale)} of {len(contents)} files match in {output}")
        return 1 if stale else 0

    # write the files
    for path, text in contents.items():
        (output / path).parent.mkdir(parents=True, exist_ok=True)
        (output / path).write_text(text)
    print(f"wrote {len(contents)} files to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
