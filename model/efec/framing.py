from dataclasses import dataclass

from . import layout

MFAS_BIT1 = layout.WORD_BITS - 1 - (layout.MFAS_FIRST_BIT + 6)
MFAS_BIT0 = layout.WORD_BITS - 1 - (layout.MFAS_FIRST_BIT + 7)
MISS_LIMIT = 3


@dataclass(frozen=True)
class Position:
    sof: bool = False
    frame_locked: bool = False
    mf_locked: bool = False
    row: int = 0
    word_index: int = 0
    mf_count: int = 0

    @property
    def offset(self):
        return (self.row % layout.FRAME_ROWS) * layout.ROW_WORDS + self.word_index


@dataclass
class Event:
    slip: bool = False
    realign: bool = False
    lock_loss: bool = False


def _advance(position):
    if not position.frame_locked:
        return position
    row, word = position.row, position.word_index + 1
    if word == layout.ROW_WORDS:
        row, word = (row + 1) % layout.MF_ROWS, 0
    count = position.mf_count
    if position.mf_locked and row == 0 and word == 0:
        count += 1
    return Position(False, True, position.mf_locked, row, word, count)


# mf_count is kept unwrapped here, the bus carries its low 16 bits
def flywheel(words, sofs):
    position = Position()
    candidate = None
    previous = None
    miss = 0
    positions = []
    events = []
    for word, sof in zip(words, sofs):
        mfas = (word >> MFAS_BIT1 & 1) << 1 | (word >> MFAS_BIT0 & 1)
        advanced = _advance(position)
        fields = dict(sof=bool(sof), frame_locked=advanced.frame_locked, mf_locked=advanced.mf_locked,
                      row=advanced.row, word_index=advanced.word_index, mf_count=advanced.mf_count)
        event = Event()
        frame_start = False
        restart = False

        # frame alignment
        if not position.frame_locked:
            if sof:
                fields.update(frame_locked=True, row=0, word_index=0)
                frame_start = restart = True
        elif sof and advanced.offset != 0:
            event.slip = True
            if candidate == advanced.offset:
                event.lock_loss = position.mf_locked
                event.realign = True
                fields.update(row=0, word_index=0, mf_locked=False)
                miss = 0
                candidate = None
                frame_start = restart = True
            else:
                candidate = advanced.offset
        else:
            frame_start = advanced.offset == 0
            if not sof and candidate == advanced.offset:
                candidate = None

        # multiframe alignment
        if frame_start:
            if not fields["mf_locked"]:
                if previous is not None and not restart and previous == 3 and mfas == 0:
                    fields.update(mf_locked=True, row=0, mf_count=position.mf_count + 1)
                    miss = 0
            elif mfas == fields["row"] >> 2:
                miss = 0
            elif miss == MISS_LIMIT - 1:
                fields.update(mf_locked=False)
                event.lock_loss = True
                miss = 0
            else:
                miss += 1
            previous = mfas

        position = Position(**fields)
        positions.append(position)
        events.append(event)
    return positions, events
