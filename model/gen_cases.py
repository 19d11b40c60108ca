#!/usr/bin/env python3
# ============================================================================
# gen_cases.py              Test case generator for the testbench
# ============================================================================

# Every file under tests/cases is written by this script. Change the script
# and run it again rather than editing the files by hand.

import argparse
import dataclasses
import filecmp
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tnr_model as model                                   # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Must match the default of SPATIAL_WIDTH in the RTL
SPATIAL_WIDTH = 7

# ----------------------------------------------------------------------------
# Scenario codes
# ----------------------------------------------------------------------------

NONE             = 0
PREV_STALL       = 1
WHITE_OVERFLOW   = 2
PREV_LATE        = 3
PIXEL_RESET      = 4
PIXEL_RESET_FAST = 5
REGISTER_RESET   = 6
LINE_SHORT       = 7
LINE_LONG        = 8
FRAME_EARLY      = 9
CADENCE_SHORT    = 10
LINE_EXTRA       = 11
COMMIT_IN_FRAME  = 12
COMMIT_IN_IDLE   = 13
RESET_IN_BLANK   = 14
DMA_PAUSES       = 15
STAGED_RESET     = 16
PREV_STALL_END   = 17
OVERFLOW_END     = 18
OVERFLOW_SPAN    = 19
RESET_AT_START   = 20
RESET_AT_END     = 21
PREV_MARKER      = 22
LINE_STRAY       = 23
OVERFLOW_DRAIN   = 24
OVERFLOW_LONG    = 25
RESEND_DEFAULTS  = 26
PARKED_RESET     = 27
PARKED_RESTART   = 28
RESIZE_IN_BLANK  = 29
RESET_HANDSHAKES = 30
REQUEST_IN_RESET = 31
START_TLAST      = 32
PARKED_DROPPING  = 33
PARKED_TWICE     = 34
RESTART_IN_BLANK = 35
HANDOVER_RESET   = 36
PREV_CUT         = 37
PREV_RESIZE      = 38
OVERFLOW_FRAMES  = 39

# Codes whose own frame cannot be compared bit for bit
STRUCTURE_ONLY = {PREV_STALL, WHITE_OVERFLOW, PIXEL_RESET, PIXEL_RESET_FAST,
                  LINE_SHORT, LINE_LONG, CADENCE_SHORT, RESET_IN_BLANK,
                  STAGED_RESET, PREV_STALL_END, OVERFLOW_END, OVERFLOW_SPAN,
                  RESET_AT_END, PREV_MARKER, LINE_STRAY, OVERFLOW_DRAIN, OVERFLOW_LONG,
                  RESEND_DEFAULTS, PARKED_RESET, PARKED_RESTART, RESET_HANDSHAKES, START_TLAST,
                  HANDOVER_RESET, PREV_CUT, PREV_RESIZE, OVERFLOW_FRAMES}

# Codes that leave the next frame without history
NEXT_HISTORY_LOST = {WHITE_OVERFLOW, PIXEL_RESET, PIXEL_RESET_FAST,
                     LINE_SHORT, LINE_LONG, CADENCE_SHORT, RESET_IN_BLANK,
                     STAGED_RESET, OVERFLOW_END, OVERFLOW_SPAN, RESET_AT_END, LINE_STRAY,
                     OVERFLOW_DRAIN, OVERFLOW_LONG, RESEND_DEFAULTS, PARKED_RESET,
                     PARKED_RESTART, RESET_HANDSHAKES, START_TLAST, RESTART_IN_BLANK, HANDOVER_RESET,
                     OVERFLOW_FRAMES}

# Codes whose filler runs on into the next frame
OVERFLOW_INTO_NEXT = {OVERFLOW_SPAN, OVERFLOW_DRAIN, OVERFLOW_LONG}

# Codes after which a pixel reset has cleared the history
PIXEL_RESETS = {PIXEL_RESET, PIXEL_RESET_FAST, RESET_IN_BLANK, STAGED_RESET, RESET_AT_END,
                RESEND_DEFAULTS, PARKED_RESET, PARKED_RESTART, RESET_HANDSHAKES, RESTART_IN_BLANK,
                HANDOVER_RESET}

# Codes whose pixel resets come before their own frame starts
RESETS_BEFORE = {PARKED_DROPPING, PARKED_TWICE}

# Codes after which DMA sends the white the frame would have written in full
LOOPED_BACK = PIXEL_RESETS | {PREV_CUT}

# Idle after the frame, so that the disturbance has settled before the next one
IDLE_AFTER = {PREV_STALL:       3000,
              WHITE_OVERFLOW:   4000,
              PREV_LATE:        1000,
              PIXEL_RESET:      1000,
              PIXEL_RESET_FAST: 1000,
              REGISTER_RESET:   2000,
              LINE_SHORT:       1500,
              LINE_LONG:        1500,
              CADENCE_SHORT:    1500,
              COMMIT_IN_IDLE:   3000,
              RESET_IN_BLANK:   1000,
              STAGED_RESET:     1000,
              PREV_STALL_END:    600,
              OVERFLOW_END:     1000,
              RESET_AT_START:   2000,
              RESET_AT_END:     1000,
              PREV_MARKER:      1000,
              LINE_STRAY:       1500,
              RESEND_DEFAULTS:  1000,
              PARKED_RESET:     3000,
              PARKED_RESTART:   3000,
              RESET_HANDSHAKES: 3000,
              HANDOVER_RESET:   3000,
              REQUEST_IN_RESET: 2000}

# Cycles from a raw start of frame to a paced previous-white start
DMA_START_LAG = 4

# Idle after each frame of an OVERFLOW_FRAMES sequence, for the register side's checks
OWED_IDLE = 600

# White FIFO words (32 places and the output register) and the specification's LATENCY_EXTRA
WHITE_FIFO_WORDS = 33
LATENCY_EXTRA    = 24

# Must match the bench: the row of an OVERFLOW_FRAMES frame at which DMA stops taking white, and
# the Bayer beats of the last frame spanned that leave before it takes white again
OWED_STALL_ROW     = 5
OWED_RELEASE_BEATS = 4

# Words owed beyond a full FIFO at each start spanned, and cycles from the filler's end to the next start
OWED_MARGIN = 16

# The specification's limit of owed frame starts, beyond which a frame is left out of the white stream
OWED_STARTS = 7

# White start of a frame where frame.hex word 29 does not tell it (word 30)
WHITE_OWED     = 1
WHITE_LEFT_OUT = 2


# ----------------------------------------------------------------------------
# Pseudo-random source
# ----------------------------------------------------------------------------

# A counter-based splitmix64 keeps the cases identical on every numpy
# version, which the distribution methods of numpy.random do not promise.

def seed_of(*labels):
    return zlib.crc32("/".join(str(label) for label in labels).encode())


def random_words(seed, count):
    state = np.arange(1, count + 1, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15)
    state += np.uint64(seed)
    state ^= state >> np.uint64(30)
    state *= np.uint64(0xBF58476D1CE4E5B9)
    state ^= state >> np.uint64(27)
    state *= np.uint64(0x94D049BB133111EB)
    state ^= state >> np.uint64(31)
    return state


def uniform(seed, shape, bound):
    words = random_words(seed, int(np.prod(shape))) >> np.uint64(32)
    return ((words * np.uint64(bound)) >> np.uint64(32)).astype(np.int64).reshape(shape)


def noise(seed, shape, sigma):
    # Sum of four uniform bytes, standard deviation 147.8
    total = sum(uniform(seed + part, shape, 256) for part in range(4)) - 510
    return (total * sigma * 2 + 148) // 296


def random_white(seed, shape):
    return uniform(seed, shape, 8192)


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def textured_scene(width, height, shift_x=0, shift_y=0, origin_x=0, origin_y=0):
    y, x = np.indices((height, width))
    column = x - shift_x + origin_x
    row = y - shift_y + origin_y

    # Smooth gradients
    value = 500 + 2 * column + 10 * row + (column - 360) ** 2 // 300

    # Rectangles and disks
    for left, top, right, bottom, step in ((40, 8, 130, 40, 900), (200, 30, 260, 70, -350),
                                           (470, 5, 560, 30, 1200)):
        value += np.where((column >= left) & (column < right) & (row >= top) & (row < bottom), step, 0)
    for centre_x, centre_y, radius, step in ((330, 36, 22, 800), (620, 50, 15, -500)):
        value += np.where((column - centre_x) ** 2 + (row - centre_y) ** 2 <= radius ** 2, step, 0)

    # Stripes, slanted edge and fine texture
    value += np.where((column >= 150) & (column < 190) & ((column // 5) % 2 == 1), 300, 0)
    value += np.where(column - 2 * row > 640, 500, 0)
    texture = (column >= 380) & (column < 440)
    value += np.where(texture, ((column * 7 + row * 13) % 23) * 20, 0)
    return value


def noisy(scene, seed, sigma=20):
    return np.clip(scene + noise(seed, scene.shape, sigma), 0, model.PIXEL_MAX)


def column_ramp(width, height):
    return np.broadcast_to(60 * np.arange(width), (height, width)).copy()


def dark_line(width, height, position, vertical=True, background=200):
    frame = np.full((height, width), background)
    if vertical:
        frame[:, position] = 0
    else:
        frame[position, :] = 0
    return frame


def moving_scene(width, height, frame, origin_x=0, origin_y=0, label="scene"):
    scene = textured_scene(width, height, 3 * frame, frame, origin_x, origin_y)
    return noisy(scene, seed_of(label, width, height, frame))


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def sizes(width, height, line_length, frame_lines, **fields):
    return model.FrameConfig(width=width, height=height, line_length=line_length,
                             frame_lines=frame_lines, **fields)


WORKLOAD = dict(width=720, height=72, line_length=750, frame_lines=75)
SMALL    = dict(width=64, height=16, line_length=80, frame_lines=19)
DMA      = dict(width=64, height=16, line_length=128, frame_lines=19)
TINY     = dict(width=16, height=8, line_length=32, frame_lines=11)
ODD      = dict(width=37, height=11, line_length=53, frame_lines=14)
NARROW   = dict(width=21, height=9, line_length=37, frame_lines=12)
CUT      = dict(width=28, height=10, line_length=56, frame_lines=13)
LATE     = dict(width=42, height=10, line_length=63, frame_lines=22)
RESIZED  = dict(width=17, height=10, line_length=35, frame_lines=14)

FALLING_KNOTS = tuple(3000 - 150 * i for i in range(16))
ZERO_KNOTS    = (0,) * 16
LARGE_KNOTS   = (65535,) * 16
STEEP_KNOTS   = tuple(100 + 90 * i for i in range(16))
STAGED_KNOTS  = tuple(1600 + 120 * i for i in range(16))


# ----------------------------------------------------------------------------
# Frame sequences
# ----------------------------------------------------------------------------

class Frame:
    def __init__(self, config, raw, scenario=NONE, idle=0, dma_start_lag=0, stall_frames=0):
        self.config = config
        self.raw = np.asarray(raw, dtype=np.int64)
        self.scenario = scenario
        self.idle = idle
        self.dma_start_lag = dma_start_lag
        self.stall_frames = stall_frames
        self.white_start = 0
        self.history_valid = True
        self.compare = True
        self.prev = None
        self.result = None


def mark(frames):
    """History, compare flag and idle from the scenario codes."""
    frames[0].history_valid = False
    for index, frame in enumerate(frames):
        code = frame.scenario
        if code in STRUCTURE_ONLY:
            frame.compare = False
        if code == PREV_LATE or code in RESETS_BEFORE:
            frame.history_valid = False
        if code in NEXT_HISTORY_LOST and index + 1 < len(frames):
            frames[index + 1].history_valid = False

        # Two starts were lost, so the frame after this one underruns at its first beat
        if code == PARKED_TWICE and index + 1 < len(frames):
            frames[index + 1].history_valid = False

        # Filler owed across the next start of frame overflows that frame too
        if code in OVERFLOW_INTO_NEXT and index + 2 < len(frames):
            frames[index + 2].history_valid = False

        # Every frame whose start the stall spans is filler, and so is the history of the one after
        if code == OVERFLOW_FRAMES:
            for later in frames[index + 2:index + frame.stall_frames + 2]:
                later.history_valid = False

        # A frame owed after the stall or left out overflows, so the next one has no history
        if frame.white_start and index + 1 < len(frames):
            frames[index + 1].history_valid = False

        # A whole frame of filler is paid off before the one after it starts
        if code == OVERFLOW_LONG and index + 1 < len(frames):
            frames[index + 1].idle = max(frames[index + 1].idle, 2000)

        # An early tuser must also be legal against the bogus frame's own start
        if code == FRAME_EARLY:
            frame.idle = max(frame.idle, frame.config.frame_lines * frame.config.line_length)
        frame.idle = max(frame.idle, IDLE_AFTER.get(code, 0))


def run(name, frames):
    """Previous white from the loop-back where it is exact, then the model."""
    mark(frames)
    for index, frame in enumerate(frames):
        shape = (frame.config.height, frame.config.width)
        earlier = frames[index - 1] if index else None
        same_size = earlier is not None and earlier.result.white.shape == shape

        # After a pixel reset DMA still sends a well-formed frame, the one the
        # interrupted frame would have written, and the engine must ignore it.
        # After a cut frame the same white is the next frame's history.
        if same_size and (earlier.compare or earlier.scenario in LOOPED_BACK):
            frame.prev = earlier.result.white
        else:
            frame.prev = random_white(seed_of(name, "prev", index), shape)
        frame.result = model.process_frame(frame.raw, frame.prev, frame.config,
                                           frame.history_valid, SPATIAL_WIDTH)
        if frame.compare and not frame.history_valid:
            require(distinct(frame, history_valid=True),
                    f"{name} frame {index} would pass with the history it must ignore")
    return frames


def distinct(frame, config=None, history_valid=None, prev=None):
    """Whether the bench tells the expected frame from one run otherwise."""
    prev = frame.prev if prev is None else prev
    other = model.process_frame(frame.raw, prev, config or frame.config,
                                frame.history_valid if history_valid is None else history_valid,
                                SPATIAL_WIDTH)
    pixels = np.count_nonzero((other.bayer != frame.result.bayer) | (other.white != frame.result.white))
    return pixels >= frame.raw.size // 100 or other.stats != frame.result.stats


def mixed(config, staged, count):
    """Configuration with the first count knots taken from another set."""
    knots = staged.knots[:count] + config.knots[count:]
    return dataclasses.replace(config, knots=knots)


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def moving_share(frame):
    return frame.result.stats[0] / frame.raw.size


def check_stall(frames, index):
    """White outcome of every start that an OVERFLOW_FRAMES stall or its filler reaches.

    Every start that the stall spans must be owed or left out. Later starts that still find filler
    owed, or seven owed starts waiting, are marked in white_start, and the first start that is
    written directly ends the span. Each decision must hold with OWED_MARGIN to spare.
    """
    last = index + frames[index].stall_frames
    require(frames[index].stall_frames > 0 and last + 1 < len(frames),
            f"the stall of frame {index} must be followed by the frames it spans and one more")

    # Raw starts F x L + idle apart, and the cycle at which each white word is written
    starts = [0]
    for frame in frames[index:]:
        starts.append(starts[-1] + frame.config.frame_lines * frame.config.line_length + frame.idle)
    written = np.zeros(starts[-1], dtype=np.int64)
    firsts = []
    for frame, start in zip(frames[index:], starts):
        config = frame.config
        first = start + 2 * config.line_length + LATENCY_EXTRA + 1
        firsts.append(first)
        for y in range(config.height):
            written[first + y * config.line_length:first + y * config.line_length + config.width] += 1
    begin = firsts[0] + OWED_STALL_ROW * frames[index].config.line_length
    release = firsts[last - index] + OWED_RELEASE_BEATS
    frame_of_first = {first: index + offset for offset, first in enumerate(firsts)}

    # Words held and owed, in order, from an empty FIFO when DMA stops taking them. An owed start
    # waits until fewer than a full FIFO of words are ahead of it.
    backlog = 0
    taken = 0
    departed = 0
    waiting = []
    crossings = []
    decisions = []
    leaving_out = False
    paid_off = None
    clean = None
    for cycle in range(begin, len(written)):
        if cycle in frame_of_first:
            number = frame_of_first[cycle]
            leaving_out = len(waiting) >= OWED_STARTS
            if leaving_out:
                outcome = WHITE_LEFT_OUT
            elif backlog >= WHITE_FIFO_WORDS:
                outcome = WHITE_OWED
                waiting.append(taken)
            else:
                outcome = 0
            decisions.append((number, cycle, outcome, backlog - WHITE_FIFO_WORDS))
            if outcome == 0:
                clean = number
                break
        if not leaving_out:
            backlog += written[cycle]
            taken += written[cycle]
        if cycle >= release and backlog > 0:
            backlog -= 1
            departed += 1
            if backlog == 0 and paid_off is None:
                paid_off = cycle
        while waiting and waiting[0] - departed < WHITE_FIFO_WORDS:
            if len(waiting) == OWED_STARTS:
                crossings.append(cycle)
            waiting.pop(0)

    # Outcomes, each with its margin
    for number, cycle, outcome, owed in decisions:
        nearest = min((abs(cycle - crossing) for crossing in crossings), default=OWED_MARGIN)
        require(nearest >= OWED_MARGIN, f"frame {number} starts {nearest} cycles from a change "
                f"between {OWED_STARTS - 1} and {OWED_STARTS} owed starts")
        if outcome == WHITE_OWED:
            require(owed >= OWED_MARGIN, f"frame {index}: the start of frame {number} is owed "
                    f"only {owed} words of filler")
        if number <= last:
            require(outcome != 0, f"frame {index}: the start of frame {number} is spanned by the "
                    f"stall but finds no filler owed")
            frames[number].white_start = WHITE_LEFT_OUT if outcome == WHITE_LEFT_OUT else 0
        else:
            frames[number].white_start = outcome
    require(clean is not None, f"frame {index}: filler is still owed at the last frame of the case")
    require(paid_off is not None and paid_off + OWED_MARGIN <= starts[clean - index],
            f"frame {index}: filler is still owed at the raw start of frame {clean}")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    config = sizes(**WORKLOAD)
    frames = run("workload", [Frame(config, moving_scene(720, 72, f)) for f in range(4)])
    for frame in frames[1:]:
        require(moving_share(frame) > 0.8, "workload frame has too few moving pixels")
    return frames


def case_static():
    config = sizes(**WORKLOAD)
    scene = np.clip(textured_scene(720, 72), 0, model.PIXEL_MAX)
    frames = run("static", [Frame(config, scene) for _ in range(4)])
    for frame in frames[1:]:
        require(frame.result.stats[0] == 0, "static frame has moving pixels")
    return frames


def case_halfrate():
    config = sizes(**dict(WORKLOAD, line_length=1500))
    return run("halfrate", [Frame(config, moving_scene(720, 72, f)) for f in range(3)])


def case_idle():
    config = sizes(**WORKLOAD)
    return run("idle", [Frame(config, moving_scene(720, 72, f), idle=30000) for f in range(3)])


def case_edges():
    small_line = sizes(**SMALL, sp_thr=100)
    odd_background = 1000 + 8 * np.arange(37)[None, :] + 20 * np.arange(11)[:, None]
    odd_column = odd_background.copy()
    odd_column[:, -1] = model.PIXEL_MAX

    frames = [
        Frame(sizes(**SMALL), column_ramp(64, 16)),
        Frame(sizes(**SMALL), column_ramp(64, 16)),
        Frame(sizes(**SMALL, sp_thr=100, wmin=16), dark_line(64, 16, 20)),
        Frame(small_line, dark_line(64, 16, 23)),
        Frame(sizes(**ODD, knots=ZERO_KNOTS, wmin=0, slope=2), odd_column),
        Frame(sizes(**ODD, knots=LARGE_KNOTS, hist_shift=5),
              np.clip(odd_column + noise(seed_of("edges", "odd"), (11, 37), 20), 0, model.PIXEL_MAX)),
        Frame(sizes(**NARROW), uniform(seed_of("edges", "narrow", 0), (9, 21), 4096)),
        Frame(sizes(**NARROW, knots=FALLING_KNOTS, wmin=20, slope=0, hist_shift=0),
              uniform(seed_of("edges", "narrow", 1), (9, 21), 4096)),
        Frame(sizes(**TINY), column_ramp(16, 8)),
        Frame(sizes(**TINY, sp_thr=100), dark_line(16, 8, 3, vertical=False, background=3500)),
        Frame(sizes(**TINY, sp_thr=8191, hist_shift=0,
                    knots=tuple(int(k) for k in uniform(seed_of("edges", "knots"), (16,), 6000))),
              uniform(seed_of("edges", "tiny"), (8, 16), 4096)),
    ]
    for frame in frames:
        frame.idle = 2000
    run("edges", frames)

    require(frames[1].result.stats[0] == 0, "repeated ramp is not still")
    require(frames[4].result.stats[0] == 37 * 11, "zero knots leave a still pixel")
    require(frames[5].result.stats[0] == 0, "large knots leave a moving pixel")

    # Colour sites on the moving lines keep only their own white
    for frame, sites in ((frames[3], [(23, y) for y in range(0, 16, 2)]),
                         (frames[9], [(x, 3) for x in range(0, 16, 2)])):
        for x, y in sites:
            trace = model.trace_pixel(frame.raw, frame.prev, frame.config, True, x, y, SPATIAL_WIDTH)
            require(trace["moving"] == 1 and trace["count"] == 1, f"line pixel ({x}, {y}) counts {trace['count']}")
    return frames


def small_scene(frame, label, config=SMALL):
    return moving_scene(config["width"], config["height"], frame, 100, 20, label)


def sequence(name, codes, config=SMALL):
    frames = [Frame(sizes(**config), small_scene(index, name, config), code)
              for index, code in enumerate(codes)]
    return run(name, frames)


def case_dma():
    # Lines of 128 clocks leave room for the 60-cycle pause after every previous-white line
    wide = sizes(**DMA)
    narrow = sizes(**dict(DMA, width=48))
    codes = [DMA_PAUSES, PREV_STALL, NONE, WHITE_OVERFLOW, NONE, PREV_LATE, NONE, PREV_MARKER, NONE,
             PREV_STALL_END, NONE, OVERFLOW_END, NONE, NONE, OVERFLOW_SPAN, NONE, NONE,
             OVERFLOW_DRAIN, NONE, NONE, LINE_STRAY, NONE, NONE, OVERFLOW_LONG, NONE]

    # The width changes while filler for a whole frame is still owed
    steps = [(code, wide, 0) for code in codes] + [(NONE, narrow, 0), (NONE, narrow, 0)]

    # DMA sends each frame's previous white just after its raw start of frame, so that no start is
    # parked, and ends the cut frame's after 38 beats without tlast. Its next beat is the start of
    # the frame after, and only the cut frame may lose its filtering. Both resets end the sequence,
    # so that a pairing it has left wrong cannot hide a fault in the next one.
    cut = sizes(**CUT)
    steps += [(code, cut, DMA_START_LAG) for code in (NONE, NONE, PREV_CUT, NONE, NONE, RESTART_IN_BLANK)]

    # DMA stops the late frame's previous white after beat 233 and sends the rest once that frame
    # has drained and the narrower set is applied, before the next raw frame starts F x L later
    late = sizes(**LATE)
    resized = sizes(**RESIZED)
    steps += [(NONE, late, 0), (NONE, late, 0), (PREV_RESIZE, late, 0),
              (NONE, resized, 0), (NONE, resized, 0), (NONE, resized, 0)]

    frames = []
    for index, (code, config, lag) in enumerate(steps):
        size = dict(width=config.width, height=config.height)
        frames.append(Frame(config, small_scene(index, "dma", size), code, dma_start_lag=lag))

    # DMA stops taking white at row 5 of the first frame and takes it again a few words into row 0
    # of the frame two starts later, so that filler is owed across both starts. In the second
    # sequence that frame is narrower. In the third the stall spans three starts of three widths.
    # The idle lets the register side finish each frame before the next starts, so that the starts
    # keep the spacing that check_stall assumes.
    owed_wide = sizes(width=52, height=8, line_length=76, frame_lines=11)
    owed_narrow = sizes(width=32, height=8, line_length=76, frame_lines=11)
    owed_small = sizes(width=16, height=8, line_length=40, frame_lines=11)
    owed_wider = sizes(width=24, height=8, line_length=40, frame_lines=11)
    owed_middle = sizes(width=20, height=8, line_length=40, frame_lines=11)
    owed_steps = [(2, [owed_wide] * 5),
                  (2, [owed_wide] * 2 + [owed_narrow] * 3),
                  (3, [owed_middle, owed_small, owed_wider] + [owed_middle] * 3)]

    # The fourth stall spans nine starts. Seven are owed, across a commit from 24 to 20 columns, so
    # six wait in the start queue behind the first, and the two 16-column frames after them are left
    # out of the white stream. The 24-column frame after the stall still finds filler owed. Its
    # width differs from those on either side, so that a frame too many or too few shows in tlast.
    owed_steps += [(9, [owed_wider] * 4 + [owed_middle] * 4 + [owed_small] * 2 + [owed_wider, owed_middle])]
    owed = []
    for stall, configs in owed_steps:
        for position, config in enumerate(configs):
            index = len(frames)
            size = dict(width=config.width, height=config.height)
            frame = Frame(config, small_scene(index, "dma", size), idle=OWED_IDLE)
            if position == 0:
                frame.scenario = OVERFLOW_FRAMES
                frame.stall_frames = stall
                owed.append(frame)
            frames.append(frame)
    for frame in owed:
        check_stall(frames, frames.index(frame))
    run("dma", frames)

    # Filtering after the cut and after the late frame
    codes = [f.scenario for f in frames]
    after_cut = [f for f in frames[codes.index(PREV_CUT) + 1:] if f.config == cut]
    for frame in after_cut:
        require(distinct(frame, history_valid=False), "an underrun after the cut frame leaves no trace")
    other = random_white(seed_of("dma", "other"), after_cut[0].prev.shape)
    require(distinct(after_cut[0], prev=other), "the history of the frame after the cut leaves no trace")
    for frame in frames[codes.index(PREV_RESIZE) + 1:frames.index(owed[0])]:
        require(distinct(frame, history_valid=False), "an underrun after the late frame leaves no trace")
    return frames


def case_resets():
    plain = sizes(**SMALL)
    staged = sizes(**SMALL, knots=STAGED_KNOTS)
    other = sizes(**SMALL, knots=FALLING_KNOTS, wmin=5, slope=1, sp_thr=200, hist_shift=1)
    steps = [(NONE, plain), (PIXEL_RESET, plain), (NONE, plain), (PIXEL_RESET_FAST, plain),
             (NONE, plain), (REGISTER_RESET, plain), (NONE, plain), (RESET_IN_BLANK, plain),
             (NONE, plain), (RESET_AT_END, plain), (NONE, plain), (STAGED_RESET, plain),
             (NONE, plain), (NONE, plain), (NONE, staged), (RESET_AT_START, staged),
             (NONE, other), (NONE, other), (RESEND_DEFAULTS, other), (NONE, plain), (NONE, plain)]
    frames = run("resets", [Frame(config, small_scene(index, "resets"), code)
                            for index, (code, config) in enumerate(steps)])

    # Half of the staged knots, applied by mistake, must show in the frames
    # before and after the commit that completes them.
    stage = [f.scenario for f in frames].index(STAGED_RESET)
    require(distinct(frames[stage + 2], mixed(plain, staged, 8)), "staged knots leave no trace")
    require(distinct(frames[stage + 3], mixed(plain, staged, 8)), "completed knots leave no trace")
    require(distinct(frames[stage + 3], plain), "new knots leave no trace")

    # The set committed just before the register reset must show
    start = [f.scenario for f in frames].index(RESET_AT_START)
    require(distinct(frames[start + 1], staged), "set committed before the register reset leaves no trace")
    return frames


def case_commit():
    first = sizes(**SMALL)
    second = sizes(**SMALL, knots=FALLING_KNOTS, wmin=5, slope=1, sp_thr=200, hist_shift=1)
    third = sizes(width=48, height=12, line_length=64, frame_lines=15, knots=STEEP_KNOTS,
                  wmin=0, slope=6, sp_thr=20, hist_shift=6)
    configs = [first, first, second, second, third]
    codes = [NONE, COMMIT_IN_FRAME, NONE, COMMIT_IN_IDLE, NONE]
    frames = []
    for index, (config, code) in enumerate(zip(configs, codes)):
        size = dict(width=config.width, height=config.height)
        frames.append(Frame(config, small_scene(index, "commit", size), code))
    return run("commit", frames)


def case_malformed():
    return sequence("malformed", [NONE, LINE_SHORT, NONE, LINE_LONG, NONE, FRAME_EARLY, NONE,
                                  CADENCE_SHORT, NONE, LINE_EXTRA, NONE])


def case_parked():
    # After power-up the first previous-white frame start can be taken while
    # the default size is applied. If the port kept counting from that size,
    # every later frame start would be parked early, and the reset in the
    # blanking after frame 1 would lose frame 2's start.
    return sequence("parked", [NONE, RESET_IN_BLANK, NONE, NONE, NONE])


def case_resync():
    # The pixel reset in mid-frame 1 leaves the port seeking, so frame 2's
    # previous-white start is parked in the blanking, and a second pixel
    # reset hits while it waits there. Frame 4 repeats this with both resets
    # together, after which DMA starts frame 5's previous white again.
    return sequence("resync", [NONE, PARKED_RESET, NONE, NONE, PARKED_RESTART, NONE, NONE])


def case_overlap():
    # Four cases in which two events meet: pixel resets before the first raw
    # frame with DMA's start parked, a raw start beat that also carries tlast,
    # a new size applied in the blanking while the old frame period runs, and
    # resets that meet stream handshakes. The frames after each must blend
    # with their own previous white. Both resets together end each case, so
    # that a pairing it has left wrong cannot hide the next one.
    pairing = sizes(width=24, height=10, line_length=74, frame_lines=14)
    abandon = sizes(width=32, height=10, line_length=48, frame_lines=14)
    long_period = sizes(width=22, height=8, line_length=38, frame_lines=1876)
    resized = sizes(width=121, height=8, line_length=3798, frame_lines=11)
    plain = sizes(**SMALL)
    steps = [(PARKED_DROPPING, pairing), (NONE, pairing), (RESTART_IN_BLANK, pairing),
             (NONE, abandon), (START_TLAST, abandon), (NONE, abandon), (RESTART_IN_BLANK, abandon),
             (NONE, long_period), (RESIZE_IN_BLANK, long_period), (NONE, resized),
             (RESTART_IN_BLANK, resized),
             (NONE, plain), (RESET_HANDSHAKES, plain), (NONE, plain), (REQUEST_IN_RESET, plain),
             (RESTART_IN_BLANK, plain),
             (NONE, plain), (HANDOVER_RESET, plain), (NONE, plain), (NONE, plain), (RESTART_IN_BLANK, plain),
             (NONE, pairing), (NONE, pairing), (PARKED_TWICE, pairing), (NONE, pairing), (NONE, pairing),
             (NONE, pairing)]
    frames = []
    for index, (code, config) in enumerate(steps):
        size = dict(width=config.width, height=config.height)
        frames.append(Frame(config, small_scene(index, "overlap", size), code))
    run("overlap", frames)

    # A pairing one frame late must show in the first frame that has history
    codes = [f.scenario for f in frames]
    dropping = codes.index(PARKED_DROPPING)
    require(distinct(frames[dropping + 1], prev=frames[dropping + 2].prev),
            "a late pairing after the resets before frame 0 leaves no trace")
    twice = codes.index(PARKED_TWICE)
    require(distinct(frames[twice + 2], prev=frames[twice + 3].prev),
            "a late pairing after two parked starts leaves no trace")
    for code in (RESET_HANDSHAKES, HANDOVER_RESET):
        index = codes.index(code)
        require(distinct(frames[index + 2], prev=frames[index + 3].prev),
                "a late pairing after the resets at handshakes leaves no trace")

    # After the abandoned start, history and the abandoned frame's previous white must both show
    tlast = codes.index(START_TLAST)
    require(frames[tlast].config == frames[tlast - 1].config,
            "the abandoned start must keep the set of the frame before")
    require(distinct(frames[tlast + 1], history_valid=True, prev=frames[tlast].prev),
            "history taken from the abandoned frame's previous white leaves no trace")
    require(distinct(frames[tlast + 2], prev=frames[tlast + 1].prev),
            "a late pairing after the abandoned start leaves no trace")
    return frames


CASE_BUILDERS = {
    "workload":  case_workload,
    "static":    case_static,
    "halfrate":  case_halfrate,
    "idle":      case_idle,
    "edges":     case_edges,
    "dma":       case_dma,
    "resets":    case_resets,
    "commit":    case_commit,
    "malformed": case_malformed,
    "parked":    case_parked,
    "resync":    case_resync,
    "overlap":   case_overlap,
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def frame_record(frame):
    config = frame.config
    record = [config.width, config.height, config.line_length, config.frame_lines,
              config.wmin, config.slope, config.sp_thr, config.hist_shift, *config.knots,
              int(frame.history_valid), int(frame.compare), frame.idle, frame.scenario,
              frame.dma_start_lag, frame.stall_frames, frame.white_start]
    return record + [0] * (model.FRAME_RECORD - len(record))


def write_words(path, words, digits):
    text = "\n".join(f"{int(word):0{digits}x}" for word in words)
    path.write_text(text + "\n")


def write_case(directory, frames):
    directory.mkdir(parents=True, exist_ok=True)
    write_words(directory / "frames.hex", np.concatenate([f.raw.ravel() for f in frames]), 3)
    write_words(directory / "prev.hex", np.concatenate([f.prev.ravel() for f in frames]), 4)
    write_words(directory / "bayer.hex", np.concatenate([f.result.bayer.ravel() for f in frames]), 3)
    write_words(directory / "white.hex", np.concatenate([f.result.white.ravel() for f in frames]), 4)
    write_words(directory / "stats.hex", [word for f in frames for word in f.result.stats], 6)
    write_words(directory / "frame.hex", [word for f in frames for word in frame_record(f)], 8)


def case_cycles(frames):
    return sum(f.config.frame_lines * f.config.line_length + f.idle for f in frames)


def generate(destination, quiet=False):
    for name, builder in CASE_BUILDERS.items():
        frames = builder()
        write_case(destination / name, frames)
        if not quiet:
            shares = " ".join(f"{moving_share(f):.2f}" for f in frames)
            print(f"{name:<10} {len(frames):>3} frames {case_cycles(frames):>8} cycles   moving {shares}")


def differences(expected, actual):
    found = []
    expected_files = {p.relative_to(expected) for p in expected.rglob("*") if p.is_file()}
    actual_files = {p.relative_to(actual) for p in actual.rglob("*") if p.is_file()}
    for path in sorted(expected_files ^ actual_files):
        found.append(f"only in one tree: {path}")
    for path in sorted(expected_files & actual_files):
        if not filecmp.cmp(expected / path, actual / path, shallow=False):
            found.append(f"differs: {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases")
    parser.add_argument("--out", type=Path, default=CASES, help="destination folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the destination")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), quiet=True)
        found = differences(Path(scratch), arguments.out)
    for line in found:
        print(f"gen_cases: {line}")
    print("gen_cases: cases " + ("differ from the generator" if found else "match the generator"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
