# ============================================================================
# rtb_model.py
# Port-level reference model of the retention buffer
# ============================================================================
"""Transaction-level model of Thornaby-RTB.

The model follows the block at its ports, one port_clk cycle per call of
cycle(), without the pipeline latencies of the design. It gives the
outcome of every ack word, the order of new and resent flits, the credits
and the register values that the testbench compares against.
"""

import zlib

SEQ_MOD = 1024
RECEIVERS = 8
QUEUE_DEPTH = 8

RR, RNR, REJ, SREJ = 0, 1, 2, 3

# ----------------------------------------------------------------------------
# Check sequences
# ----------------------------------------------------------------------------


def fcs16(field):
    """FCS-16 of RFC 1662 over bits 7:0 and then 15:8 of a 16-bit field."""
    crc = 0xFFFF
    for byte in (field & 0xFF, (field >> 8) & 0xFF):
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def flit_bytes(header, payload):
    """Header bytes (bits 7:0 first), then payload bytes 0 to 63."""
    return header.to_bytes(4, "little") + payload.to_bytes(64, "little")


def flit_crc(header, payload):
    return zlib.crc32(flit_bytes(header, payload)) & 0xFFFFFFFF


def ack_word(code, nr, selective=0, pf=0, frame=0b01, bad_crc=False):
    field = (frame & 3) | ((code & 3) << 2) | ((pf & 1) << 4) \
        | ((nr % SEQ_MOD) << 5) | ((selective & 1) << 15)
    crc = fcs16(field)
    if bad_crc:
        crc ^= 0x0001
    return (crc << 16) | field


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REGISTERS = {
    0x00: ("ID", "RO", 0x5254),
    0x01: ("RX_ENABLE", "RW", 0x00FF),
    0x02: ("ECC_INJECT", "RW", 0x0000),
    0x03: ("RNR_TIMEOUT", "RW", 0x1000),
    0x04: ("RETX_TIMEOUT", "RW", 0x0400),
    0x05: ("BASE_SEQ", "RO", 0),
    0x06: ("SEND_SEQ", "RO", 0),
    0x07: ("WRITE_SEQ", "RO", 0),
    0x08: ("VA_SEQ", "RO", 0),
    0x09: ("RNR_STATE", "RO", 0),
    0x0A: ("CORRECTED_COUNT", "CNT", 0),
    0x0B: ("UNCORRECTABLE_COUNT", "CNT", 0),
    0x0C: ("OVERRUN_COUNT", "CNT", 0),
    0x0D: ("QUEUE_DROP_COUNT", "CNT", 0),
    0x0E: ("RETX_COUNT", "CNT", 0),
}
for _r in range(RECEIVERS):
    REGISTERS[0x10 + _r] = ("FIRST_SEQ(%d)" % _r, "RO", 0)
    REGISTERS[0x18 + _r] = ("DISCARD_COUNT(%d)" % _r, "CNT", 0)

WRITE_MASKS = {0x01: 0x00FF, 0x02: 0x0FFF, 0x03: 0xFFFF, 0x04: 0xFFFF}


class Flit:
    def __init__(self, header, payload, seq, mask):
        self.header = header
        self.payload = payload
        self.seq = seq
        self.mask = mask
        self.crc = flit_crc(header, payload)


class RetentionBuffer:
    """The block seen at its ports, one call of cycle() a port_clk cycle."""

    def __init__(self, slots=128):
        assert 64 <= slots <= 128
        self.slots = slots
        self.reset()

    # ------------------------------------------------------------------
    # Port reset
    # ------------------------------------------------------------------
    def reset(self):
        self.base = self.send = self.write = 0
        self.store = {}
        self.rows = {}
        self.pointer = [0] * RECEIVERS
        self.not_ready = [False] * RECEIVERS
        self.silence = [0] * RECEIVERS
        self.queues = [[] for _ in range(RECEIVERS)]
        self.first_seq = [0] * RECEIVERS
        self.enable = 0xFF
        self.regs = {a: v[2] for a, v in REGISTERS.items()}
        self.retx_timer = 0
        self.last_va = 0
        self.retx_pending = None
        self.queue_turn = 0
        self.initial_credit = True

    def off(self, x):
        return (x - self.base) % SEQ_MOD

    def held(self):
        return (self.write - self.base) % SEQ_MOD

    def count(self, address):
        self.regs[address] = min(self.regs[address] + 1, 0xFFFF)

    # ------------------------------------------------------------------
    # Fabric
    # ------------------------------------------------------------------
    def accept(self, header, payload):
        """A flit on fab_flit; returns its sequence number, or None."""
        if self.held() >= self.slots:
            self.count(0x0C)
            return None
        seq = self.write
        self.store[seq] = Flit(header, payload, seq, header & self.enable & 0xFF)
        self.rows[seq] = self.enable
        self.write = (self.write + 1) % SEQ_MOD
        return seq

    # ------------------------------------------------------------------
    # Ack words
    # ------------------------------------------------------------------
    def ack(self, r, word):
        """Apply one ack word; returns 'ignored', 'discarded' or 'accepted'."""
        if not (self.enable >> r) & 1:
            return "ignored"
        field = word & 0xFFFF
        if (word >> 16) != fcs16(field) or field & 3 != 0b01:
            self.count(0x18 + r)
            return "discarded"
        code = (field >> 2) & 3
        nr = (field >> 5) & 0x3FF
        selective = (field >> 15) & 1
        sent = self.off(self.send)
        if code == REJ:
            self.count(0x18 + r)
            return "discarded"
        if code == SREJ:
            if self.off(nr) >= sent:
                self.count(0x18 + r)
                return "discarded"
            if len(self.queues[r]) >= QUEUE_DEPTH:
                self.count(0x0D)
            else:
                self.queues[r].append(nr)
            self.silence[r] = 0
            return "accepted"
        if code == RR and selective:
            if self.off(nr) >= sent:
                self.count(0x18 + r)
                return "discarded"
            self.rows[nr] &= ~(1 << r)
        else:
            if not self.off(self.pointer[r]) <= self.off(nr) <= sent:
                self.count(0x18 + r)
                return "discarded"
            x = self.pointer[r]
            while x != nr:
                self.rows[x] &= ~(1 << r)
                x = (x + 1) % SEQ_MOD
            self.pointer[r] = nr
        self.not_ready[r] = code == RNR
        self.silence[r] = 0
        return "accepted"

    # ------------------------------------------------------------------
    # Window
    # ------------------------------------------------------------------
    def advance(self):
        """Move the base over freed flits; returns the slots freed."""
        freed = 0
        while self.base != self.send and self.rows[self.base] == 0:
            del self.rows[self.base]
            self.base = (self.base + 1) % SEQ_MOD
            freed += 1
        for r in range(RECEIVERS):
            if self.off(self.pointer[r]) > self.off(self.send):
                self.pointer[r] = self.base
        return freed

    def va(self):
        enabled = [self.pointer[r] for r in range(RECEIVERS) if (self.enable >> r) & 1]
        if not enabled:
            return self.send
        return min(enabled, key=self.off)

    def in_sent_window(self, seq):
        return self.off(seq) < self.off(self.send)

    # ------------------------------------------------------------------
    # Arbiter and egress
    # ------------------------------------------------------------------
    def pick(self):
        """One egress choice: (seq, resend), or None."""
        if self.retx_pending is not None:
            seq, self.retx_pending = self.retx_pending, None
            if self.in_sent_window(seq):
                self.count(0x0E)
                return seq, True
        for step in range(RECEIVERS):
            r = (self.queue_turn + step) % RECEIVERS
            while self.queues[r]:
                seq = self.queues[r].pop(0)
                if self.in_sent_window(seq) and (self.rows.get(seq, 0) >> r) & 1:
                    self.queue_turn = (r + 1) % RECEIVERS
                    return seq, True
        stopped = any(self.not_ready[r] and (self.enable >> r) & 1 for r in range(RECEIVERS))
        if not stopped and self.send != self.write:
            seq = self.send
            self.send = (self.send + 1) % SEQ_MOD
            return seq, False
        return None

    def egress(self, seq, resend):
        flit = self.store[seq]
        return {"seq": seq, "header": flit.header, "payload": flit.payload,
                "mask": flit.mask, "crc": flit.crc, "resend": int(resend), "poison": 0}

    # ------------------------------------------------------------------
    # Timers
    # ------------------------------------------------------------------
    def timers(self):
        timeout = self.regs[0x03]
        for r in range(RECEIVERS):
            self.silence[r] += 1
            if timeout and self.not_ready[r] and self.silence[r] >= timeout:
                self.not_ready[r] = False
        va = self.va()
        limit = self.regs[0x04]
        if va != self.last_va or self.off(self.send) == 0 or not limit:
            self.retx_timer = 0
        else:
            self.retx_timer += 1
            if self.retx_timer >= limit:
                self.retx_pending = va
                self.retx_timer = 0
        self.last_va = va

    def cycle(self, flit=None, acks=()):
        """One port_clk cycle; returns (credit, egress flit or None)."""
        if flit is not None:
            self.accept(*flit)
        for r, word in acks:
            self.ack(r, word)
        choice = self.pick()
        out = self.egress(*choice) if choice else None
        credit = self.advance()
        if self.initial_credit:
            credit, self.initial_credit = self.slots, False
        self.timers()
        return credit, out

    # ------------------------------------------------------------------
    # Ring registers
    # ------------------------------------------------------------------
    def read(self, address):
        """Register value, or None where no register exists."""
        if address not in REGISTERS:
            return None
        live = {0x05: self.base, 0x06: self.send, 0x07: self.write, 0x08: self.va(),
                0x09: sum(1 << r for r in range(RECEIVERS)
                          if self.not_ready[r] and (self.enable >> r) & 1)}
        if address in live:
            return live[address]
        if 0x10 <= address < 0x18:
            return self.first_seq[address - 0x10]
        return self.regs[address]

    def write_register(self, address, value):
        """Returns False where no register exists."""
        if address not in REGISTERS:
            return False
        kind = REGISTERS[address][1]
        if kind == "CNT":
            self.regs[address] = 0
        elif kind == "RW":
            value &= WRITE_MASKS[address]
            if address == 0x01:
                self.set_enable(value)
            self.regs[address] = value
        return True

    def set_enable(self, value):
        for r in range(RECEIVERS):
            bit = 1 << r
            if value & bit and not self.enable & bit:
                self.first_seq[r] = self.write
                self.pointer[r] = self.write
            if self.enable & bit and not value & bit:
                for seq in self.rows:
                    self.rows[seq] &= ~bit
                self.not_ready[r] = False
                self.queues[r] = []
        self.enable = value
