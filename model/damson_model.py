#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field

FFE_TAPS = 12
DFE_TAPS = 16
PRED_TAPS = 8
COMBINER = 7
MAIN_TAP_WORD = 0x4000_0000

# impulse freeze of the ECO revision: three decision distances of 2048 in units of z
FREEZE_THRESHOLD = 3 * 2048
FREEZE_SYMBOLS = 8


def round_shift(value, shift):
    # round(v, 0) = v, because half a unit never carries into an integer
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(high, max(low, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def sign_of(value):
    return -1 if value < 0 else 1


def multiplier_coefficient(word):
    return saturate(round_shift(word, 16), 16)


def complex_product(coefficient, operand):
    c_i, c_q = coefficient
    x_i, x_q = operand
    return (c_i * x_i - c_q * x_q, c_i * x_q + c_q * x_i)


def update_term(error, operand):
    s_i = sign_of(error[0])
    s_q = sign_of(error[1])
    x_i, x_q = operand
    return (s_i * x_i + s_q * x_q, s_q * x_i - s_i * x_q)


@dataclass
class Config:
    ctrl: int = 0x0005_0000
    step: int = 0x0005_0F88
    detect: int = 0x0000_1820

    def enable(self, channel):
        return (self.ctrl >> channel) & 1

    def adapt(self, channel):
        return (self.ctrl >> (4 + channel)) & 1

    def predictor_adapt(self, channel):
        return (self.ctrl >> (8 + channel)) & 1

    @property
    def main_tap(self):
        return (self.ctrl >> 16) & 0xF

    @property
    def ffe_step(self):
        return self.step & 0xF

    @property
    def dfe_step(self):
        return (self.step >> 4) & 0xF

    @property
    def predictor_step(self):
        return (self.step >> 8) & 0xF

    @property
    def alpha(self):
        return (self.step >> 16) & 0xF

    @property
    def on_gain(self):
        return self.detect & 0xFF

    @property
    def off_gain(self):
        return (self.detect >> 8) & 0xFF

    def check(self):
        for name, value, width in (("CTRL", self.ctrl, 32), ("STEP", self.step, 32), ("DETECT", self.detect, 32)):
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} must be a 32-bit register value")


def lane_ranges(lanes):
    ranges = []
    for lane in range(lanes):
        ffe = range(FFE_TAPS * lane // lanes, FFE_TAPS * (lane + 1) // lanes)
        dfe = range(1 + (DFE_TAPS - 1) * lane // lanes, (DFE_TAPS - 1) * (lane + 1) // lanes + 1)
        predictor = range(1 + (PRED_TAPS - 1) * lane // lanes, (PRED_TAPS - 1) * (lane + 1) // lanes + 1)
        ranges.append((ffe, dfe, predictor))
    return ranges


def slot_map(lanes):
    """Per lane, the list of (filter, tap) or None for each slot of a pass."""
    walks = []
    for ffe, dfe, predictor in lane_ranges(lanes):
        walk = [("pred", tap) for tap in reversed(predictor)]
        walk += [("dfe", tap) for tap in reversed(dfe)]
        walk += [("ffe", tap) for tap in reversed(ffe)]
        walks.append(walk)

    # the floor map can give a lane more than ceil(34 / LANES) taps (LANES = 5)
    slots = max(math.ceil(34 / lanes), max(len(walk) for walk in walks))
    return [[None] * (slots - len(walk)) + walk for walk in walks]


@dataclass
class Decision:
    channel: int
    index: int
    detect: int
    soft: tuple
    z: tuple
    decision: tuple
    error: tuple
    residual: tuple
    prediction_error: tuple
    y: tuple
    p: tuple
    frozen: bool = False


@dataclass
class ChannelState:
    index: int = 0
    samples: list = field(default_factory=lambda: [(0, 0)] * FFE_TAPS)
    decisions: list = field(default_factory=lambda: [(0, 0)] * DFE_TAPS)
    residuals: list = field(default_factory=lambda: [(0, 0)] * PRED_TAPS)
    coefficients: dict = field(default_factory=dict)
    first_dfe: list = field(default_factory=lambda: [0, 0])
    first_predictor: list = field(default_factory=lambda: [0, 0])
    first_dfe_product: tuple = (0, 0)
    first_predictor_product: tuple = (0, 0)
    last_operands: dict = field(default_factory=dict)
    last_error: tuple = (0, 0)
    last_prediction_error: tuple = (0, 0)
    residual_power: int = 0
    error_power: int = 0
    detect: int = 0
    freeze_count: int = 0
    last_frozen: bool = False


def beyond_threshold(error):
    return any(value >= FREEZE_THRESHOLD or value < -FREEZE_THRESHOLD for value in error)


class DamsonModel:
    """Both channels of one block. Calls between passes stand for the
    moments between passes at which the APB window or a reset acts.
    impulse_freeze selects the ECO revision's freeze of adaptation after a
    slicer error beyond three decision distances."""

    def __init__(self, config=None, lanes=4, impulse_freeze=False):
        if lanes not in (3, 4, 5):
            raise ValueError("LANES must be 3, 4 or 5")
        self.lanes = lanes
        self.impulse_freeze = impulse_freeze
        self.slots = slot_map(lanes)
        self.slot_count = len(self.slots[0])
        self.place = {}
        for lane, walk in enumerate(self.slots):
            for slot, tap in enumerate(walk):
                if tap is not None:
                    self.place[tap] = (lane, slot)
        self.config = config or Config()
        self.config.check()
        self.core_reset()

    def set_config(self, config):
        config.check()
        self.config = config

    def core_reset(self):
        self.channels = [self._initial_state(), self._initial_state()]

    def _initial_state(self):
        state = ChannelState()
        for lane in range(self.lanes):
            for slot in range(16):
                state.coefficients[(lane, slot)] = [0, 0]
        # MAIN_TAP above 11 selects no tap
        if self.config.main_tap < FFE_TAPS:
            main = self.place[("ffe", self.config.main_tap)]
            state.coefficients[main][0] = MAIN_TAP_WORD
        return state

    # apb tap window, between passes of the channel

    def _window_word(self, channel, target, slot):
        state = self.channels[channel]
        if target == COMBINER:
            if slot == 0:
                return state.first_dfe
            if slot == 1:
                return state.first_predictor
            raise ValueError("combiner window slot must be 0 or 1")
        if not 0 <= target < self.lanes or not 0 <= slot < 16:
            raise ValueError("window address out of range")
        return state.coefficients[(target, slot)]

    def window_read(self, channel, target, slot):
        word = self._window_word(channel, target, slot)
        return (to_unsigned(word[0], 32), to_unsigned(word[1], 32))

    def window_write(self, channel, target, slot, word_i, word_q):
        word = self._window_word(channel, target, slot)
        word[0] = to_signed(word_i, 32)
        word[1] = to_signed(word_q, 32)

    def window_image(self, channel):
        """(target, slot, I, Q) of every lane slot of a pass and both first taps."""
        image = []
        for lane in range(self.lanes):
            for slot in range(self.slot_count):
                image.append((lane, slot) + self.window_read(channel, lane, slot))
        for slot in (0, 1):
            image.append((COMBINER, slot) + self.window_read(channel, COMBINER, slot))
        return image

    # one pass

    def _operand(self, state, filter_name, tap):
        if filter_name == "ffe":
            return state.samples[tap]
        if filter_name == "dfe":
            decision = state.decisions[tap]
            return (decision[0] << 6, decision[1] << 6)
        return state.residuals[tap]

    def run_symbol(self, channel, sample_first, sample_second):
        """One pass: the pair (I, Q) of 12-bit signed samples of the next symbol."""
        config = self.config
        state = self.channels[channel]
        adapt = config.adapt(channel)
        predictor_adapt = adapt and config.predictor_adapt(channel)

        # sample ring, newest first
        state.samples = [sample_second, sample_first] + state.samples[:FFE_TAPS - 2]

        # lane sums with the stored coefficients
        lane_y = []
        lane_p = []
        operands = {}
        for lane, walk in enumerate(self.slots):
            acc_y = [0, 0]
            acc_p = [0, 0]
            for slot, tap in enumerate(walk):
                if tap is None:
                    continue
                word = state.coefficients[(lane, slot)]
                coefficient = (multiplier_coefficient(word[0]), multiplier_coefficient(word[1]))
                operand = self._operand(state, *tap)
                operands[tap] = operand
                product = complex_product(coefficient, operand)
                acc = acc_p if tap[0] == "pred" else acc_y
                acc[0] += product[0]
                acc[1] += product[1]
            lane_y.append(tuple(saturate(round_shift(v, 10), 20) for v in acc_y))
            lane_p.append(tuple(saturate(round_shift(v, 10), 20) for v in acc_p))

        # delayed update of the lane taps with the error of symbol n-1
        if state.index > 0 and not state.last_frozen:
            for lane, walk in enumerate(self.slots):
                for slot, tap in enumerate(walk):
                    if tap is None:
                        continue
                    if tap[0] == "pred":
                        if not predictor_adapt:
                            continue
                        delta = update_term(state.last_prediction_error, state.last_operands[tap])
                        sign = 1
                        shift = config.predictor_step
                    else:
                        if not adapt:
                            continue
                        delta = update_term(state.last_error, state.last_operands[tap])
                        sign = -1
                        shift = config.ffe_step if tap[0] == "ffe" else config.dfe_step
                    word = state.coefficients[(lane, slot)]
                    word[0] = saturate(word[0] + sign * (delta[0] << shift), 32)
                    word[1] = saturate(word[1] + sign * (delta[1] << shift), 32)
        state.last_operands = operands

        # combiner
        y = tuple(sum(lane[axis] for lane in lane_y) + state.first_dfe_product[axis] for axis in (0, 1))
        p = tuple(sum(lane[axis] for lane in lane_p) + state.first_predictor_product[axis] for axis in (0, 1))
        for value in y + p:
            assert -(1 << 23) <= value < (1 << 23), "y or p outside 24 bits"

        if state.detect:
            z = tuple(saturate(y[axis] - p[axis], 16) for axis in (0, 1))
        else:
            z = tuple(saturate(y[axis], 16) for axis in (0, 1))

        # slicer
        decision = tuple(min(15, max(-15, 2 * (v >> 11) + 1)) for v in z)
        error = tuple(z[axis] - (decision[axis] << 10) for axis in (0, 1))
        residual_full = tuple(y[axis] - (decision[axis] << 10) for axis in (0, 1))
        residual = tuple(saturate(round_shift(v, 4), 11) for v in residual_full)
        prediction_error = tuple(residual_full[axis] - p[axis] for axis in (0, 1))
        prediction_error_stored = tuple(saturate(round_shift(v, 4), 11) for v in prediction_error)
        soft = tuple(saturate(round_shift(v, 5), 10) for v in z)

        # impulse freeze: this symbol's error and the next seven update nothing
        if self.impulse_freeze and beyond_threshold(error):
            state.freeze_count = FREEZE_SYMBOLS
        elif state.freeze_count > 0:
            state.freeze_count -= 1
        frozen = state.freeze_count > 0

        result = Decision(channel, state.index & 0xFFFF, state.detect, soft, z, decision, error,
                          residual, prediction_error, y, p, frozen)

        # first-tap products for symbol n+1 use b0 and w0 before this symbol's update
        dfe_operand = (decision[0] << 6, decision[1] << 6)
        b0 = (multiplier_coefficient(state.first_dfe[0]), multiplier_coefficient(state.first_dfe[1]))
        w0 = (multiplier_coefficient(state.first_predictor[0]), multiplier_coefficient(state.first_predictor[1]))
        next_dfe_product = tuple(round_shift(v, 10) for v in complex_product(b0, dfe_operand))
        next_predictor_product = tuple(round_shift(v, 10) for v in complex_product(w0, residual))

        # first taps take the error of symbol n with their operand of symbol n
        if adapt and not frozen:
            previous_decision = state.decisions[0]
            delta = update_term(error, (previous_decision[0] << 6, previous_decision[1] << 6))
            for axis in (0, 1):
                state.first_dfe[axis] = saturate(state.first_dfe[axis] - (delta[axis] << config.dfe_step), 32)
        if predictor_adapt and not frozen:
            delta = update_term(prediction_error, state.residuals[0])
            for axis in (0, 1):
                state.first_predictor[axis] = saturate(
                    state.first_predictor[axis] + (delta[axis] << config.predictor_step), 32)

        state.first_dfe_product = next_dfe_product
        state.first_predictor_product = next_predictor_product

        # rings and error signs for the next pass
        state.decisions = [decision] + state.decisions[:DFE_TAPS - 1]
        state.residuals = [residual] + state.residuals[:PRED_TAPS - 1]
        state.last_error = error
        state.last_prediction_error = prediction_error
        state.last_frozen = frozen

        # detect flag, in force from the next symbol
        alpha = config.alpha
        magnitude_residual = abs(residual[0]) + abs(residual[1])
        magnitude_error = abs(prediction_error_stored[0]) + abs(prediction_error_stored[1])
        state.residual_power += round_shift((magnitude_residual << 8) - state.residual_power, alpha)
        state.error_power += round_shift((magnitude_error << 8) - state.error_power, alpha)
        assert 0 <= state.residual_power < (1 << 22) and 0 <= state.error_power < (1 << 22)
        if state.detect:
            if 16 * state.residual_power < config.off_gain * state.error_power:
                state.detect = 0
        else:
            if 16 * state.residual_power > config.on_gain * state.error_power:
                state.detect = 1

        state.index += 1
        return result


# stream helpers

@dataclass
class Segment:
    """Pairs accepted from a source stream of samples: pair k of the segment is
    source samples first_sample + 2k and first_sample + 2k + 1. core_reset
    puts the whole block back to its state after a core reset first."""
    core_reset: bool
    first_sample: int
    pairs: int


def run_stream(model, channel, samples, segments=None, events=None):
    """Runs one channel over a source stream of (I, Q) samples. events maps
    the number of symbols done since the last core reset to a callable
    event(model, channel) that acts between passes (window access)."""
    if segments is None:
        segments = [Segment(False, 0, len(samples) // 2)]
    events = events or {}
    decisions = []
    for segment in segments:
        if segment.core_reset:
            model.core_reset()
        for pair in range(segment.pairs):
            done = model.channels[channel].index
            if done in events:
                events[done](model, channel)
            first = segment.first_sample + 2 * pair
            decisions.append(model.run_symbol(channel, samples[first], samples[first + 1]))
    return decisions


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def unpack_sample(word):
    return (to_signed(word >> 12, 12), to_signed(word, 12))


def pack_soft(soft):
    return (to_unsigned(soft[0], 10) << 10) | to_unsigned(soft[1], 10)


def main():
    parser = argparse.ArgumentParser(description="run the model on a sample file")
    parser.add_argument("samples", help="chC_samples.hex")
    parser.add_argument("--config", help="config.hex (CTRL, STEP, DETECT)")
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--splice", default="",
                        help="segments as R:first_sample:pairs or K:first_sample:pairs, comma separated"
                             " (R resets the core first, K keeps the state)")
    parser.add_argument("--impulse-freeze", action="store_true", help="the ECO revision's impulse freeze")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    config = Config()
    if arguments.config:
        config = Config(*read_hex(arguments.config)[:3])
    model = DamsonModel(config, arguments.lanes, arguments.impulse_freeze)
    samples = [unpack_sample(word) for word in read_hex(arguments.samples)]
    segments = None
    if arguments.splice:
        segments = []
        for item in arguments.splice.split(","):
            kind, first, pairs = item.split(":")
            segments.append(Segment(kind == "R", int(first), int(pairs)))
    for decision in run_stream(model, arguments.channel, samples, segments):
        if arguments.verbose:
            print(f"{decision.index:5d} {decision.detect} z={decision.z} d={decision.decision} "
                  f"e={decision.error} p={decision.p}{' frozen' if decision.frozen else ''}")
        else:
            print(f"{pack_soft(decision.soft):05x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
