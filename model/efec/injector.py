from dataclasses import dataclass

from . import layout, schedule

SLOTS = 4
SLOT_BITS = layout.WORD_BITS // SLOTS
STATE_BITS = 48
STATE_MASK = (1 << STATE_BITS) - 1
FEEDBACK = (1 << 28) | (1 << 27) | (1 << 1) | 1
STEPS_PER_WORD = 48
GOLDEN = 0x9E3779B9

# edge at which the injector output takes word t, counted through the in-side bus, the query delay, the
# mask latency and the merge, re-encoder and injector stages
OUTPUT_EDGE_OFFSET = (1 + schedule.QUERY_DELAY + schedule.MASK_LATENCY + schedule.MERGE_LATENCY
                      + schedule.REENCODER_LATENCY + schedule.INJECTOR_LATENCY)


def step(state):
    msb = state >> (STATE_BITS - 1) & 1
    state = state << 1 & STATE_MASK
    return state ^ FEEDBACK if msb else state


def advance(state, steps=STEPS_PER_WORD):
    for _ in range(steps):
        state = step(state)
    return state


def load_value(seed, slot):
    key = slot * GOLDEN & 0xFFFFFFFF
    return ((seed ^ key) & 0xFFFFFFFF) << 16 | (slot + 1)


def decision(state, threshold):
    hit = (state >> 16) < threshold
    return hit, (state & 0xFFFF) * SLOT_BITS >> 16


def flip_mask(states, threshold):
    mask = 0
    for slot, state in enumerate(states):
        hit, position = decision(state, threshold)
        if hit:
            mask |= 1 << (layout.WORD_BITS - 1 - SLOT_BITS * slot - position)
    return mask


def decisions(seed, threshold, words):
    states = [load_value(seed, slot) for slot in range(SLOTS)]
    masks = []
    for _ in range(words):
        states = [advance(state) for state in states]
        masks.append(flip_mask(states, threshold))
    return masks


@dataclass
# rise is the first edge that samples the enable high, fall the first that samples it low
class Injection:
    seed: int
    threshold: int
    rise: int
    fall: int = None

    def apply(self, tx):
        last = len(tx) + OUTPUT_EDGE_OFFSET
        if self.fall is not None:
            last = min(last, self.fall)
        count = max(0, last - self.rise - 1)
        masks = decisions(self.seed, self.threshold, count)
        result = list(tx)
        for t, word in enumerate(tx):
            state_index = t + OUTPUT_EDGE_OFFSET - self.rise - 1
            if word is None or not 1 <= state_index <= count:
                continue
            result[t] = word ^ masks[state_index - 1]
        return result
