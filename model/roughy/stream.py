# ----------------------------------------------------------------------------
# stream.py : slot tracking, registers and output timing
# ----------------------------------------------------------------------------

from .slot import process_slot

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

CODE_LO       = 0x00
CODE_HI       = 0x01
FORMAT        = 0x02
SLOT_LENGTH   = 0x03
LOADING       = 0x04
FRAME_OFFSET  = 0x05
CONTROL       = 0x06
STROBES       = 0x08
SLOT_NUMBER   = 0x09
CLAMPS        = 0x0A
LENGTH_ERRORS = 0x0B
OVERRUNS      = 0x0C
SLOTS_OUT     = 0x0D
SATURATIONS   = 0x0E

DEFAULT_LOADING = 0x0200

RESET_VALUES = {
    CODE_LO:      0x0000,
    CODE_HI:      0x0000,
    FORMAT:       0x0050,
    SLOT_LENGTH:  0x000A,
    LOADING:      DEFAULT_LOADING,
    FRAME_OFFSET: 0x0000,
}

FIELD_MASKS = {
    CODE_LO:      0xFFFF,
    CODE_HI:      0x00FF,
    FORMAT:       0x0077,
    SLOT_LENGTH:  0x000F,
    LOADING:      0xFFFF,
    FRAME_OFFSET: 0x000F,
}

# ----------------------------------------------------------------------------
# Timing in core cycles
# ----------------------------------------------------------------------------

OUTPUT_DELAY   = 8736
FLUSH_EDGES    = 3
APPLY_LINES    = 8
WEIGHTS_BEFORE = 100


def accepted(address, value):
    """Whether a shadow write is taken, or refused whole."""
    if address == FORMAT:
        return (value & 7) <= 4 and (value >> 4 & 7) <= 5
    if address == SLOT_LENGTH:
        return 2 <= (value & 15) <= 10
    if address == FRAME_OFFSET:
        return (value & 15) != 15
    return True


class Registers:

    def __init__(self):
        self.shadow = dict(RESET_VALUES)

    def write(self, address, value):
        """Shadow write; returns the configuration copied by an apply, else None."""
        if address in self.shadow and accepted(address, value):
            self.shadow[address] = value & FIELD_MASKS[address]
        if address == CONTROL and value & 1:
            return self.configuration()
        return None

    def configuration(self):
        shadow = self.shadow
        return dict(
            code_number=shadow[CODE_HI] << 16 | shadow[CODE_LO],
            format=shadow[FORMAT] & 7,
            offset=shadow[FORMAT] >> 4 & 7,
            S=256 * shadow[SLOT_LENGTH],
            loading=shadow[LOADING],
            frame_offset=shadow[FRAME_OFFSET],
        )


def output_edge(k):
    """Edge of output chip k counted from the edge of its chip 0."""
    return 19 * k + k // 2


def input_edges(count):
    """Edges of input lines at 19 and 20 cycles alternately, 19 first."""
    return [19 * line + line // 2 for line in range(count)]


def run_stream(regs, lines, events=(), edges=None, processor=process_slot):
    """Expected output of a run, as chips, slot records and final status.

    regs are (address, value) writes before the first line, lines are
    (strobe, chip) with chip = (i0, q0, i1, q1), events are (line, address,
    value) writes made during traffic, and edges are the input edges.
    """
    edges = edges or input_edges(len(lines))
    registers = Registers()
    pending = None
    for address, value in regs:
        copied = registers.write(address, value)
        if copied is not None:
            pending = (copied, -APPLY_LINES)

    events = sorted(events)
    active = None
    strobes = 0
    slot_number = 0
    length_errors = 0
    orphan = False
    current = None
    complete = []
    flushes = []

    for line, (strobe, chip) in enumerate(lines):
        while events and events[0][0] == line:
            _, address, value = events.pop(0)
            copied = registers.write(address, value)
            if copied is not None:
                pending = (copied, line)

        if strobe:
            if pending is not None and line >= pending[1] + APPLY_LINES:
                if active is not None and pending[0]["S"] != active["S"]:
                    flushes.append(edges[line] + FLUSH_EDGES)
                active = pending[0]
                pending = None
            if current is not None and len(current["chips"]) < current["cfg"]["S"]:
                length_errors += 1
            slot_number = (strobes + (active["frame_offset"] if active else 0)) % 15
            strobes += 1
            orphan = False
            current = None
            if active is not None:
                cfg = {name: value for name, value in active.items() if name != "frame_offset"}
                cfg["slot_number"] = slot_number
                current = dict(cfg=cfg, chips=[], first_line=line)

        if current is None:
            continue
        if len(current["chips"]) < current["cfg"]["S"]:
            current["chips"].append(chip)
            if len(current["chips"]) == current["cfg"]["S"]:
                current["end_edge"] = edges[line]
                complete.append(current)
        elif not orphan:
            length_errors += 1
            orphan = True

    counters = dict(strobes=strobes, slot_number=slot_number, length_errors=length_errors)
    return schedule(complete, flushes, counters, processor)


def schedule(complete, flushes, counters, processor):
    """Output chips of the complete slots in time order, cut at each flush."""
    output = []
    clipped = []
    records = []
    clamps = 0
    slots_out = 0
    exact = True
    free_edge = None
    for slot in complete:
        result = processor(slot["chips"], slot["cfg"])
        cut = next((edge for edge in flushes if edge > slot["end_edge"]), None)

        start = slot["end_edge"] + OUTPUT_DELAY
        if free_edge is not None and start < free_edge:
            start = free_edge
        emitted = []
        for k, chip in enumerate(result["output"]):
            edge = start + output_edge(k)
            if cut is not None and edge >= cut:
                break
            emitted.append((k == 0, chip[0], chip[1], edge))
        free_edge = None if cut is not None and len(emitted) < len(result["output"]) \
            else start + output_edge(len(result["output"]))

        # No solve ends within WEIGHTS_BEFORE edges of its slot's end, so only a
        # flush later than that and before chip 0 leaves the weight write open
        if cut is None or cut >= start:
            slots_out += 1
            clamps += result["clamps"]
        elif cut - slot["end_edge"] > WEIGHTS_BEFORE:
            exact = False

        output.extend(emitted)
        clipped.extend(result["clipped"][:len(emitted)])
        records.append(dict(cfg=slot["cfg"], first_line=slot["first_line"],
                            end_edge=slot["end_edge"], start_edge=start,
                            emitted=len(emitted), result=result))

    status = {
        STROBES:       counters["strobes"] & 0xFFFF,
        SLOT_NUMBER:   counters["slot_number"],
        CLAMPS:        min(clamps, 0xFFFF),
        LENGTH_ERRORS: min(counters["length_errors"], 0xFFFF),
        OVERRUNS:      0,
        SLOTS_OUT:     slots_out & 0xFFFF,
        SATURATIONS:   min(sum(clipped), 0xFF),
    }
    return dict(output=output, clipped=clipped, slots=records, status=status,
                status_exact=exact, flushes=flushes)
