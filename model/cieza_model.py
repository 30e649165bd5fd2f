# Cieza-CE reference model

from dataclasses import dataclass, field

import numpy as np

HALO_ROWS = 10
HALO_COLUMNS = 18
TILE_ROWS = 8
TILE_COLUMNS = 16
FRAME_BEATS = HALO_ROWS * HALO_COLUMNS
OUTPUT_BEATS = TILE_ROWS * TILE_COLUMNS

INPUT_CHANNELS = 16
MAX_MID_CHANNELS = 48
MAX_OUT_CHANNELS = 16
SPATIAL_TAPS = 9
QUARTERS = 4
GROUP_CYCLES = SPATIAL_TAPS * QUARTERS
TEMPORAL_TAPS = 3
LANES = 4
SLOTS = 3

MEMORY_WORDS = 256
SPATIAL_WORD_BYTES = 32
TEMPORAL_WORD_BYTES = 16
ACTIVATION_BEAT_BYTES = 16
OUTPUT_BEAT_BYTES = 16
ACCUMULATOR_BITS = 24
LEGAL_COLUMNS = (6, 8)

SPATIAL_DESTINATION = 0
TEMPORAL_DESTINATION = 1

STEPPINGS = ("A0", "B0", "C1")

# Lowest temporal result by stepping
# B0 clamps the temporal requantizer symmetrically and sets the saturation
# flag; the spatial requantizer keeps -128 in both. C1 takes A0's low end
# in a layer whose tp_clamp_full is set and B0's otherwise.
TEMPORAL_LOW = {"A0": -128, "B0": -127}

# Results below this or above 127 set the flag, whichever clamp runs
FLAG_LOW = -127

# Settings word fields as (name, low bit, width)
SETTINGS_FIELDS = (
    ("mid_groups", 0, 3),
    ("out_groups", 3, 2),
    ("tile_frames", 5, 8),
    ("layer_tiles", 13, 16),
    ("sp_mult", 29, 16),
    ("sp_shift", 45, 5),
    ("tp_mult", 50, 16),
    ("tp_shift", 66, 5),
    ("keep_sp_weights", 71, 1),
    ("keep_tp_weights", 72, 1),
    ("tp_clamp_full", 73, 1),
)
SETTINGS_BITS = 74


@dataclass(frozen=True)
class Settings:
    mid_channels: int
    out_channels: int
    tile_frames: int
    layer_tiles: int
    sp_mult: int
    sp_shift: int
    tp_mult: int
    tp_shift: int
    keep_sp_weights: bool = False
    keep_tp_weights: bool = False
    tp_clamp_full: bool = False

    def __post_init__(self):
        if self.mid_channels % 8 or not 8 <= self.mid_channels <= MAX_MID_CHANNELS:
            raise ValueError(f"mid_channels {self.mid_channels} is not 8 to 48 in steps of 8")
        if self.out_channels % 4 or not 4 <= self.out_channels <= MAX_OUT_CHANNELS:
            raise ValueError(f"out_channels {self.out_channels} is not 4 to 16 in steps of 4")
        if not 1 <= self.tile_frames <= 256:
            raise ValueError(f"tile_frames {self.tile_frames} is not 1 to 256")
        if not 1 <= self.layer_tiles <= 65536:
            raise ValueError(f"layer_tiles {self.layer_tiles} is not 1 to 65536")
        for name in ("sp_mult", "tp_mult"):
            if not 0 <= getattr(self, name) <= 0xFFFF:
                raise ValueError(f"{name} {getattr(self, name)} is not a 16-bit unsigned value")
        for name in ("sp_shift", "tp_shift"):
            if not 0 <= getattr(self, name) <= 31:
                raise ValueError(f"{name} {getattr(self, name)} is not 0 to 31")

    @property
    def mid_groups(self):
        return self.mid_channels // 8

    @property
    def out_groups(self):
        return self.out_channels // 4 - 1

    @property
    def frames(self):
        return self.tile_frames * self.layer_tiles

    def pack(self):
        values = {
            "mid_groups": self.mid_groups,
            "out_groups": self.out_groups,
            "tile_frames": self.tile_frames % 256,
            "layer_tiles": self.layer_tiles % 65536,
            "sp_mult": self.sp_mult,
            "sp_shift": self.sp_shift,
            "tp_mult": self.tp_mult,
            "tp_shift": self.tp_shift,
            "keep_sp_weights": int(self.keep_sp_weights),
            "keep_tp_weights": int(self.keep_tp_weights),
            "tp_clamp_full": int(self.tp_clamp_full),
        }
        word = 0
        for name, low, width in SETTINGS_FIELDS:
            word |= (values[name] & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        if word >> SETTINGS_BITS:
            raise ValueError(f"settings word {word:#x} is wider than {SETTINGS_BITS} bits")

        # split fields
        values = {}
        for name, low, width in SETTINGS_FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)

        # decode counts
        if values["mid_groups"] in (0, 7):
            raise ValueError(f"mid_groups {values['mid_groups']} is reserved")
        return cls(
            mid_channels=8 * values["mid_groups"],
            out_channels=4 * (values["out_groups"] + 1),
            tile_frames=values["tile_frames"] or 256,
            layer_tiles=values["layer_tiles"] or 65536,
            sp_mult=values["sp_mult"],
            sp_shift=values["sp_shift"],
            tp_mult=values["tp_mult"],
            tp_shift=values["tp_shift"],
            keep_sp_weights=bool(values["keep_sp_weights"]),
            keep_tp_weights=bool(values["keep_tp_weights"]),
            tp_clamp_full=bool(values["tp_clamp_full"]),
        )


# Requantizer

def scale(accumulator, multiplier, shift):
    product = np.asarray(accumulator, dtype=np.int64) * np.int64(multiplier)
    if shift == 0:
        return product

    # round half up, then floor by arithmetic shift
    return (product + np.int64(1 << (shift - 1))) >> np.int64(shift)


def clamp(value, low=-128, high=127):
    return np.clip(value, low, high)


def temporal_low(stepping, settings):
    # A0 and B0 ignore bit 73 of a commit, so their clamp never follows it
    if stepping == "C1":
        return TEMPORAL_LOW["A0"] if settings.tp_clamp_full else TEMPORAL_LOW["B0"]
    return TEMPORAL_LOW[stepping]


def requantize(accumulator, multiplier, shift):
    result = clamp(scale(accumulator, multiplier, shift))
    if np.ndim(result) == 0:
        return int(result)
    return result


def check_accumulator(values, stage):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if np.any(values >= limit) or np.any(values < -limit):
        raise OverflowError(f"{stage} accumulator leaves {ACCUMULATOR_BITS} bits")


# Byte and word conversion

def words_from_bytes(data, word_bytes):
    data = np.asarray(data).astype(np.uint8).reshape(-1, word_bytes)
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def bytes_from_words(words, word_bytes):
    raw = b"".join(word.to_bytes(word_bytes, "little") for word in words)
    return np.frombuffer(raw, dtype=np.int8).astype(np.int64)


def to_int8(values):
    values = np.asarray(values)
    if np.any(values < -128) or np.any(values > 127):
        raise ValueError("value outside INT8")
    return values.astype(np.int64)


# Activation frames

def pack_frame(pixels):
    pixels = to_int8(pixels)
    if pixels.shape != (HALO_ROWS, HALO_COLUMNS, INPUT_CHANNELS):
        raise ValueError(f"frame shape {pixels.shape} is not 10 x 18 x 16")
    return words_from_bytes(pixels, ACTIVATION_BEAT_BYTES)


def unpack_frame(beats):
    if len(beats) != FRAME_BEATS:
        raise ValueError(f"frame has {len(beats)} beats, not {FRAME_BEATS}")
    return bytes_from_words(beats, ACTIVATION_BEAT_BYTES).reshape(HALO_ROWS, HALO_COLUMNS, INPUT_CHANNELS)


def stage_windows(buffer):
    # Gather the 9 tap words of every output pixel from the 180-word input buffer
    windows = np.empty((OUTPUT_BEATS, SPATIAL_TAPS, INPUT_CHANNELS), dtype=np.int64)
    for pixel in range(OUTPUT_BEATS):
        row, column = divmod(pixel, TILE_COLUMNS)
        for tap in range(SPATIAL_TAPS):
            row_offset, column_offset = divmod(tap, 3)
            address = (row + row_offset) * HALO_COLUMNS + column + column_offset
            windows[pixel, tap] = buffer[address]
    return windows


# Spatial weight layout

def spatial_groups(mid_channels, columns):
    if columns not in LEGAL_COLUMNS:
        raise ValueError(f"SPATIAL_COLUMNS {columns} is not 6 or 8")
    return -(-mid_channels // columns)


def spatial_cycles(mid_channels, columns):
    return GROUP_CYCLES * spatial_groups(mid_channels, columns)


def spatial_word_count(mid_channels, columns):
    return spatial_cycles(mid_channels, columns) * 4 * columns // SPATIAL_WORD_BYTES


def pack_spatial_weights(weights, columns):
    """Pack W_s[m][tap][i] into spatial memory words.

    Rows from mid_channels up to the group boundary may be given (their
    values are read but dropped by the engine); missing rows are zero.
    """
    weights = to_int8(weights)
    channels = weights.shape[0]
    groups = spatial_groups(channels, columns)
    padded = np.zeros((groups * columns, SPATIAL_TAPS, INPUT_CHANNELS), dtype=np.int64)
    padded[:channels] = weights

    # order bytes by group, tap, quarter, column, lane
    ordered = padded.reshape(groups, columns, SPATIAL_TAPS, QUARTERS, 4).transpose(0, 2, 3, 1, 4)
    return words_from_bytes(ordered.reshape(-1), SPATIAL_WORD_BYTES)


def spatial_cycle_weights(memory_bytes, cycle, columns):
    """Weights of one spatial cycle as (column, j)."""
    start = 4 * columns * cycle
    return memory_bytes[start:start + 4 * columns].reshape(columns, 4)


def unpack_spatial_weights(words, mid_channels, columns):
    data = bytes_from_words(words, SPATIAL_WORD_BYTES)
    groups = spatial_groups(mid_channels, columns)
    ordered = data[:GROUP_CYCLES * groups * 4 * columns]
    weights = ordered.reshape(groups, SPATIAL_TAPS, QUARTERS, columns, 4).transpose(0, 3, 1, 2, 4)
    return weights.reshape(groups * columns, SPATIAL_TAPS, INPUT_CHANNELS)


# Temporal weight layout

def temporal_word_count(mid_channels, out_channels):
    return TEMPORAL_TAPS * (out_channels // LANES) * (mid_channels // 4)


def pack_temporal_weights(weights):
    """Pack W_t[o][tau][m] into temporal memory words."""
    weights = to_int8(weights)
    out_channels, taps, mid_channels = weights.shape
    if taps != TEMPORAL_TAPS:
        raise ValueError("temporal kernel must have three taps")
    rounds = out_channels // LANES
    quads = mid_channels // 4

    # order bytes by round, tap, quad, lane, j
    ordered = weights.reshape(rounds, LANES, TEMPORAL_TAPS, quads, 4).transpose(0, 2, 3, 1, 4)
    return words_from_bytes(ordered.reshape(-1), TEMPORAL_WORD_BYTES)


def unpack_temporal_weights(words, mid_channels, out_channels):
    rounds = out_channels // LANES
    quads = mid_channels // 4
    data = bytes_from_words(words[:temporal_word_count(mid_channels, out_channels)], TEMPORAL_WORD_BYTES)
    weights = data.reshape(rounds, TEMPORAL_TAPS, quads, LANES, 4).transpose(0, 3, 1, 2, 4)
    return weights.reshape(out_channels, TEMPORAL_TAPS, mid_channels)


# Output beats

def pack_output(values):
    """Pack output pixels (128, channels) into 128-bit beats, unused channels zero."""
    padded = np.zeros((OUTPUT_BEATS, MAX_OUT_CHANNELS), dtype=np.int64)
    padded[:, :values.shape[1]] = values
    return words_from_bytes(padded, OUTPUT_BEAT_BYTES)


@dataclass
class LayerResult:
    settings: Settings
    beats: list = field(default_factory=list)
    last: list = field(default_factory=list)
    spatial_accumulators: list = field(default_factory=list)
    intermediate: list = field(default_factory=list)
    temporal_accumulators: list = field(default_factory=list)
    temporal_scaled: list = field(default_factory=list)
    saturated: bool = False


class Engine:
    def __init__(self, columns=8, stepping="A0"):
        if columns not in LEGAL_COLUMNS:
            raise ValueError(f"SPATIAL_COLUMNS {columns} is not 6 or 8")
        if stepping not in STEPPINGS:
            raise ValueError(f"stepping {stepping} is not one of {', '.join(STEPPINGS)}")
        self.columns = columns
        self.stepping = stepping
        self.spatial_memory = [None] * MEMORY_WORDS
        self.temporal_memory = [None] * MEMORY_WORDS
        self.reset()

    def reset(self):
        # Weight memories keep their contents over a core reset
        self.spatial_loaded = False
        self.temporal_loaded = False
        self.saturation = False
        self.slots = [np.zeros((OUTPUT_BEATS, MAX_MID_CHANNELS), dtype=np.int64) for _ in range(SLOTS)]

    def load_weights(self, destination, words):
        if not words:
            raise ValueError("a weight load has at least one beat")
        if destination == SPATIAL_DESTINATION:
            memory, width = self.spatial_memory, 256
            self.spatial_loaded = True
        elif destination == TEMPORAL_DESTINATION:
            # The temporal memory takes bits 127:0 of the beat
            memory, width = self.temporal_memory, 128
            self.temporal_loaded = True
        else:
            raise ValueError(f"wgt_dest {destination} is not 0 or 1")
        for beat, word in enumerate(words):
            memory[beat % MEMORY_WORDS] = word & ((1 << width) - 1)

    def read_memory(self, memory, count, name):
        words = memory[:count]
        if any(word is None for word in words):
            raise RuntimeError(f"layer reads a {name} weight word that was never loaded")
        return words

    def spatial_frame(self, beats, settings):
        """Spatial convolution of one frame, cycle by cycle, as (128, mid) accumulators."""
        columns = self.columns
        groups = spatial_groups(settings.mid_channels, columns)
        count = spatial_word_count(settings.mid_channels, columns)
        memory_bytes = bytes_from_words(self.read_memory(self.spatial_memory, count, "spatial"), SPATIAL_WORD_BYTES)

        # stage windows from the haloed frame
        buffer = bytes_from_words(beats, ACTIVATION_BEAT_BYTES).reshape(FRAME_BEATS, INPUT_CHANNELS)
        windows = stage_windows(buffer)

        # run group, tap and quarter cycles
        accumulators = np.zeros((OUTPUT_BEATS, groups * columns), dtype=np.int64)
        for group in range(groups):
            column_accumulators = np.zeros((OUTPUT_BEATS, columns), dtype=np.int64)
            for tap in range(SPATIAL_TAPS):
                for quarter in range(QUARTERS):
                    cycle = GROUP_CYCLES * group + QUARTERS * tap + quarter
                    weights = spatial_cycle_weights(memory_bytes, cycle, columns)
                    activation_slice = windows[:, tap, 4 * quarter:4 * quarter + 4]
                    column_accumulators += activation_slice @ weights.T
            check_accumulator(column_accumulators, "spatial")
            accumulators[:, group * columns:(group + 1) * columns] = column_accumulators

        # drop columns past mid_channels
        return accumulators[:, :settings.mid_channels]

    def temporal_pixel_taps(self, slot, frame_in_tile):
        """Crossbar: tap tau reads slot (slot - tau) mod 3, zero before the tile's first frame."""
        taps = []
        for tau in range(TEMPORAL_TAPS):
            if tau <= frame_in_tile:
                taps.append(self.slots[(slot - tau) % SLOTS])
            else:
                taps.append(np.zeros((OUTPUT_BEATS, MAX_MID_CHANNELS), dtype=np.int64))
        return taps

    def temporal_frame(self, taps, settings):
        """Temporal convolution of one frame, round by round, as (128, out) accumulators."""
        quads = settings.mid_channels // 4
        rounds = settings.out_channels // LANES
        count = temporal_word_count(settings.mid_channels, settings.out_channels)
        memory_bytes = bytes_from_words(self.read_memory(self.temporal_memory, count, "temporal"), TEMPORAL_WORD_BYTES)

        accumulators = np.zeros((OUTPUT_BEATS, settings.out_channels), dtype=np.int64)
        for round_index in range(rounds):
            lane_accumulators = np.zeros((OUTPUT_BEATS, LANES), dtype=np.int64)
            for tau in range(TEMPORAL_TAPS):
                for quad in range(quads):
                    word = (TEMPORAL_TAPS * round_index + tau) * quads + quad
                    weights = memory_bytes[TEMPORAL_WORD_BYTES * word:TEMPORAL_WORD_BYTES * (word + 1)].reshape(LANES, 4)
                    operand = taps[tau][:, 4 * quad:4 * quad + 4]
                    lane_accumulators += operand @ weights.T
            check_accumulator(lane_accumulators, "temporal")
            accumulators[:, LANES * round_index:LANES * (round_index + 1)] = lane_accumulators
        return accumulators

    def run_layer(self, settings, beats):
        """Run one layer on its activation beats and return its output beats."""
        if len(beats) != settings.frames * FRAME_BEATS:
            raise ValueError(f"layer needs {settings.frames * FRAME_BEATS} beats, got {len(beats)}")

        # check weights present at layer start
        if not (settings.keep_sp_weights or self.spatial_loaded):
            raise RuntimeError("layer would not start: no spatial load since the previous layer and keep_sp_weights clear")
        if not (settings.keep_tp_weights or self.temporal_loaded):
            raise RuntimeError("layer would not start: no temporal load since the previous layer and keep_tp_weights clear")
        self.spatial_loaded = False
        self.temporal_loaded = False

        result = LayerResult(settings)
        low = temporal_low(self.stepping, settings)
        for frame in range(settings.frames):
            frame_in_tile = frame % settings.tile_frames
            frame_beats = beats[FRAME_BEATS * frame:FRAME_BEATS * (frame + 1)]

            # spatial stage into the frame's slot
            spatial = self.spatial_frame(frame_beats, settings)
            intermediate = requantize(spatial, settings.sp_mult, settings.sp_shift)
            slot = frame_in_tile % SLOTS
            self.slots[slot] = np.zeros((OUTPUT_BEATS, MAX_MID_CHANNELS), dtype=np.int64)
            self.slots[slot][:, :settings.mid_channels] = intermediate

            # temporal stage over three slots
            taps = self.temporal_pixel_taps(slot, frame_in_tile)
            temporal = self.temporal_frame(taps, settings)
            scaled = scale(temporal, settings.tp_mult, settings.tp_shift)
            output = clamp(scaled, low=low)

            # set the flag of B0 and C1 on any result outside -127..127
            if self.stepping != "A0" and np.any((scaled < FLAG_LOW) | (scaled > 127)):
                result.saturated = True
                self.saturation = True

            # assemble output beats
            result.beats.extend(pack_output(output))
            result.last.extend([False] * (OUTPUT_BEATS - 1) + [True])
            result.spatial_accumulators.append(spatial)
            result.intermediate.append(intermediate)
            result.temporal_accumulators.append(temporal)
            result.temporal_scaled.append(scaled)
        return result
