"""Bit-exact model of pimc_lane (one call per frame) and pimc_top (one call per clock edge)."""

import math
from collections import deque

FRAME = 16
L_OUT = 96
ACCEPT_EDGE = 6
TOP_ID = 0xE1A0

QUARTER = [math.floor(32767 * math.sin(2 * math.pi * j / 256) + 0.5) for j in range(65)]


def _phase_tables():
    sin = []
    cos = []
    for k in range(256):
        h = k >> 6
        j = k & 63
        sin.append((QUARTER[j], QUARTER[64 - j], -QUARTER[j], -QUARTER[64 - j])[h])
        cos.append((QUARTER[64 - j], -QUARTER[j], -QUARTER[64 - j], QUARTER[j])[h])
    return sin, cos


SIN, COS = _phase_tables()

# lane register map
NCO_STEP = 0
GAIN = 1
LATTICE_CTRL = 2
NLMS_CTRL = 3
TAP_DELAY = 8

# The weight-saturated flag is raised in the frame that applies the update, one frame after
# the frame whose error formed it.
WEIGHT_FLAG_LAG = 1

# B1 output clip flag, counted in edges. Its event reaches the ring node's sticky flop
# CLIP_FLAG_LAG edges after the frame's RX strobe, and lane k's node sees a status word
# STATUS_CAPTURE + RING_HOP * k edges after the request's end word. The specification leaves a
# flag of the frames near a status read free to show in that read or the next, but both edges
# are fixed in B1, so its mode checks this flag to the edge.
CLIP_FLAG_LAG = 82
STATUS_CAPTURE = 42
RING_HOP = 3

# top counters from 0x88, with their status bits
COUNTER_NAMES = ("RX_DROP_COUNT", "TX_DROP_COUNT", "REACQ_COUNT", "LOST_COUNT",
                 "BAD_PACKET_COUNT", "REQUEST_DROP_COUNT")
RX_DROP, TX_DROP, REACQ, LOST, BAD_PACKET, REQUEST_DROP = range(6)
COUNTER_FLAG_BIT = (0, 1, 2, 0, 3, 4)

# packets
TAG_START = 1
TAG_DATA = 2
TAG_END = 3
CMD_WRITE, CMD_READ, CMD_STATUS, CMD_RESTART = range(4)
REQUEST_DATA_WORDS = (4, 2, 0, 1)
END_WORD = TAG_END << 6


def asr(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def newton(recip, exponent, power):
    """One Newton step of a Q2.14 reciprocal mantissa towards 2^16 / m of a new power."""
    e = power.bit_length() - 1
    m = asr(power, e - 15)
    r = asr(recip, exponent - e)
    r = min(max(r, 1), 1 << 15)
    t = (m * r) >> 16
    r = (r * ((1 << 15) - t)) >> 14
    r = min(max(r, 1), 1 << 15)
    return r, e


def lane_register_mask(reg, M):
    """Implemented bits of lane register reg, or 0 for an address that reads 0 and ignores writes."""
    if reg in (NCO_STEP, GAIN):
        return 0xFFFF
    if reg == LATTICE_CTRL:
        return 0x1FFF
    if reg == NLMS_CTRL:
        return 0x00FF
    if TAP_DELAY <= reg < TAP_DELAY + 20 and (reg - TAP_DELAY) % 5 < M:
        return 0x3F
    return 0


def lane_register_reset(reg, M):
    if reg == LATTICE_CTRL:
        return 0x1466
    if reg == NLMS_CTRL:
        return 0x0044
    if lane_register_mask(reg, M) and reg >= TAP_DELAY:
        return (reg - TAP_DELAY) % 5
    return 0


def _apply(ui, uq, ki, kq, bi, bq):
    return (sat(ui - ((ki * bi - kq * bq) >> 14), 14),
            sat(uq - ((ki * bq + kq * bi) >> 14), 14))


class Lane:
    """One pimc_lane, advanced one frame per call."""

    def __init__(self, M=4, b1=False):
        if not 3 <= M <= 5:
            raise ValueError("M must be 3, 4 or 5")
        self.M = M
        self.b1 = b1
        self.registers = [lane_register_reset(r, M) for r in range(32)]
        self.theta = 0
        self.frame_index = 0
        self.line_i = [[0] * 64 for _ in range(4)]
        self.line_q = [[0] * 64 for _ in range(4)]
        self.restart_pending = False
        self._clear_adaptation()

    def _clear_adaptation(self):
        q = min((self.registers[LATTICE_CTRL] >> 8) & 31, 26)
        pmin = 1 << (26 - q)
        self.k_i = [0] * 6
        self.k_q = [0] * 6
        self.power = [pmin] * 4
        self.recip = [1 << 15] * 3
        self.recip_exp = [26 - q] * 3
        self.weight_i = [0] * (4 * self.M)
        self.weight_q = [0] * (4 * self.M)
        self.energy_recip = 1 << 15
        self.energy_exp = (4 * self.M * pmin).bit_length() - 1
        self.weight_update = None

    def write(self, reg, value):
        mask = lane_register_mask(reg, self.M)
        if mask:
            self.registers[reg] = value & mask

    def read(self, reg):
        return self.registers[reg]

    def restart(self):
        self.restart_pending = True

    def frame(self, x_i, x_q, rx_valid, r_i, r_q):
        regs = self.registers
        M = self.M
        flags = 0

        # A restart uses the registers of its own frame, including writes that land with it.
        if self.restart_pending:
            self.restart_pending = False
            self._clear_adaptation()

        # The step in effect for frame f moves the phase on to frame f + 1.
        theta = self.theta
        self.theta = (theta + regs[NCO_STEP]) & 0xFFFF
        sin = SIN[theta >> 8]
        cos = COS[theta >> 8]
        xr_i = (x_i * cos - x_q * sin) >> 15
        xr_q = (x_i * sin + x_q * cos) >> 15

        # powers and branch terms
        p = (x_i * x_i + x_q * x_q) >> 15
        p2 = (p * p) >> 15
        p3 = (p2 * p) >> 15
        p4 = (p2 * p2) >> 15
        gain = regs[GAIN]
        shift = 17 - (gain & 15)
        u0 = (sat((xr_i * p) >> shift, 14), sat((xr_q * p) >> shift, 14))
        shift = 17 - ((gain >> 4) & 15)
        u1 = (sat((xr_i * p2) >> shift, 14), sat((xr_q * p2) >> shift, 14))
        shift = 17 - ((gain >> 8) & 15)
        u2 = (sat((xr_i * p3) >> shift, 14), sat((xr_q * p3) >> shift, 14))
        shift = 17 - ((gain >> 12) & 15)
        u3 = (sat((xr_i * p4) >> shift, 14), sat((xr_q * p4) >> shift, 14))

        # lattice apply, k10 k20 k30 k21 k31 k32
        ctrl = regs[LATTICE_CTRL]
        mu = ctrl & 15
        alpha = (ctrl >> 4) & 15
        q = min((ctrl >> 8) & 31, 26)
        pmin = 1 << (26 - q)
        k_i = self.k_i
        k_q = self.k_q
        b0 = u0
        e10 = _apply(u1[0], u1[1], k_i[0], k_q[0], b0[0], b0[1])
        e20 = _apply(u2[0], u2[1], k_i[1], k_q[1], b0[0], b0[1])
        e30 = _apply(u3[0], u3[1], k_i[2], k_q[2], b0[0], b0[1])
        b1 = e10
        e21 = _apply(e20[0], e20[1], k_i[3], k_q[3], b1[0], b1[1])
        e31 = _apply(e30[0], e30[1], k_i[4], k_q[4], b1[0], b1[1])
        b2 = e21
        e32 = _apply(e31[0], e31[1], k_i[5], k_q[5], b2[0], b2[1])
        b3 = e32
        branches = (b0, b1, b2, b3)

        # prescale, previous reciprocals
        prescaled = []
        for j in range(3):
            shift = self.recip_exp[j] + mu - 11
            r = self.recip[j]
            bi, bq = branches[j]
            prescaled.append((sat(asr(r * bi, shift), 20), sat(asr(-r * bq, shift), 20)))

        # correlate, truncate, accumulate
        b1_rounding = self.b1
        for n, (ei, eq), j in ((0, e10, 0), (1, e20, 0), (2, e30, 0),
                               (3, e21, 1), (4, e31, 1), (5, e32, 2)):
            ci, cq = prescaled[j]
            update_i = ei * ci - eq * cq
            update_q = ei * cq + eq * ci
            trunc_i = update_i >> 12
            trunc_q = update_q >> 12
            if b1_rounding:
                if update_i & 0xFFF:
                    trunc_i |= 1
                if update_q & 0xFFF:
                    trunc_q |= 1
            acc_i = k_i[n] + trunc_i
            acc_q = k_q[n] + trunc_q
            k_i[n] = sat(acc_i, 18)
            k_q[n] = sat(acc_q, 18)
            if k_i[n] != acc_i or k_q[n] != acc_q:
                flags |= 2

        # powers and reciprocals
        powers = self.power
        for j in range(4):
            bi, bq = branches[j]
            level = powers[j]
            level += ((bi * bi + bq * bq) - level) >> alpha
            if level < pmin:
                level = pmin
                flags |= 1
            powers[j] = level
        for j in range(3):
            self.recip[j], self.recip_exp[j] = newton(self.recip[j], self.recip_exp[j], powers[j])

        # The energy step comes first, so the update of this frame uses this frame's RE.
        energy = M * (powers[0] + powers[1] + powers[2] + powers[3])
        self.energy_recip, self.energy_exp = newton(self.energy_recip, self.energy_exp, energy)

        # delay lines, write before read
        f = self.frame_index
        self.frame_index = f + 1
        fill = min(f + 1, 64)
        tap_i = []
        tap_q = []
        for b in range(4):
            line_i = self.line_i[b]
            line_q = self.line_q[b]
            line_i[f & 63] = branches[b][0]
            line_q[f & 63] = branches[b][1]
            for m in range(M):
                delay = regs[TAP_DELAY + 5 * b + m]
                if delay < fill:
                    tap_i.append(line_i[(f - delay) & 63])
                    tap_q.append(line_q[(f - delay) & 63])
                else:
                    tap_i.append(0)
                    tap_q.append(0)

        # estimate
        w_i = self.weight_i
        w_q = self.weight_q
        acc_i = 0
        acc_q = 0
        for n in range(4 * M):
            wi = w_i[n]
            wq = w_q[n]
            xi = tap_i[n]
            xq = tap_q[n]
            acc_i += wi * xi - wq * xq
            acc_q += wi * xq + wq * xi
        y_i = sat(acc_i >> 18, 18)
        y_q = sat(acc_q >> 18, 18)

        # previous update, after the estimate
        update = self.weight_update
        self.weight_update = None
        if update is not None:
            delta_i, delta_q = update
            for n in range(4 * M):
                wi = w_i[n] + delta_i[n]
                wq = w_q[n] + delta_q[n]
                w_i[n] = sat(wi, 24)
                w_q[n] = sat(wq, 24)
                if w_i[n] != wi or w_q[n] != wq:
                    flags |= 4

        if not rx_valid:
            return False, 0, 0, flags

        # output stage
        d_i = r_i - y_i
        d_q = r_q - y_q
        e_i = sat(d_i, 16)
        e_q = sat(d_q, 16)
        clip = e_i != d_i or e_q != d_q
        if clip and self.b1:
            flags |= 8

        # weight update for the next frame
        nctrl = regs[NLMS_CTRL]
        shift = self.energy_exp + (nctrl & 15) + ((nctrl >> 4) & 15 if clip else 0) - 20
        g_i = sat(asr(self.energy_recip * e_i, shift), 24)
        g_q = sat(asr(self.energy_recip * e_q, shift), 24)
        self.weight_update = ([(g_i * xi + g_q * xq) >> 17 for xi, xq in zip(tap_i, tap_q)],
                              [(g_q * xi - g_i * xq) >> 17 for xi, xq in zip(tap_i, tap_q)])
        return True, e_i, e_q, flags


class Top:
    """pimc_top, advanced one rising edge of clk per step() call."""

    def __init__(self, M=4, b1=False):
        self.M = M
        self.b1 = b1
        self.now = 0
        self.in_reset = False
        self.fall_edge = None
        self.first_edge = 1
        self._reset()

    def _reset(self):
        M = self.M
        self.lanes = [Lane(M, self.b1) for _ in range(4)]
        self.lane_registers = [[lane_register_reset(r, M) for r in range(32)] for _ in range(4)]
        self.src_sel = 0x00E4
        self.tx_delay = [0] * 4
        self.frame_src_sel = 0x00E4
        self.frame_tx_delay = [0] * 4
        self.counts = [0] * 6
        self.top_flags = 0
        self.meter = [0] * 4

        # RX framing
        self.started = False
        self.running = False
        self.origin = 0
        self.next_frame = None
        self.reacq_edge = None
        self.last_rx = None
        self.last_rx_dropped = False
        self.frame_count = 0
        self.frame_actions = {}
        self.outputs = deque()

        # TX ingress
        self.last_tx = None
        self.write_due = None
        self.write_word = 0
        self.write_count = 0
        self.sram = [[0] * 256 for _ in range(4)]

        # decoder, request and reply
        self.packet_cmd = None
        self.packet_data = []
        self.reply_active = False
        self.request = None
        self.request_due = None
        self.request_meter = None
        self.reply_words = None
        self.reply_masks = None
        self.reply_index = 0
        self.reply_edge = None
        self.status_frame = None

        # lane flag events by frame
        self.flag_frames = [[deque() for _ in range(4)] for _ in range(4)]
        self.flag_old = [[False] * 4 for _ in range(4)]
        self.flag_carry = [[False] * 4 for _ in range(4)]
        self.clip_edges = [[] for _ in range(4)]
        self.capture_edges = None


    def step(self, rst_n, tx_valid, tx_data, tx_side, rx_valid, rx_data):
        self.now += 1
        t = self.now

        if not rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.fall_edge = t
                self._reset()
            if t - self.fall_edge < 4:
                return False, 0, 0, 0, 0
            return True, 0, 0, 0, 0xFF
        if self.in_reset:
            self.in_reset = False
            self.first_edge = t
        care = self.fall_edge is not None and t - self.fall_edge >= 4

        # outputs at this edge
        out_valid = 0
        out_data = 0
        out_side = 0
        side_mask = 0xFF
        reply_done = False
        outputs = self.outputs
        if outputs and outputs[0][0] == t:
            _, out_data, samples = outputs.popleft()
            out_valid = 1
            meter = self.meter
            for a in range(4):
                e_i, e_q = samples[a]
                meter[a] += ((e_i * e_i + e_q * e_q) - meter[a]) >> 6
            if self.reply_words is not None and t >= self.reply_edge:
                # Lane flags are taken at the first reply word, the latest capture the hardware can make.
                if self.reply_index == 0 and self.status_frame is not None:
                    self._status_lane_words()
                out_side = self.reply_words[self.reply_index]
                side_mask = self.reply_masks[self.reply_index]
                self.reply_index += 1
                reply_done = self.reply_index == len(self.reply_words)

        if t - self.first_edge < ACCEPT_EDGE - 1:
            return care, out_valid, out_data, out_side, side_mask

        # TX write, slots 1 to 8 wait for slot 9
        if self.write_due == t:
            slot = (t - self.origin) & 15
            if self.running and 1 <= slot <= 8:
                self.write_due = t + 9 - slot
            else:
                self._sram_write()

        # RX ingress
        rx_accepted = False
        if rx_valid:
            dropped = False
            if not self.started:
                self.started = True
                self._restart_frames(t)
                rx_accepted = True
            elif self.reacq_edge is not None:
                if t >= self.reacq_edge + 128:
                    self.reacq_edge = None
                    self._restart_frames(t)
                    rx_accepted = True
                else:
                    self._event(LOST)
            elif t == self.next_frame:
                rx_accepted = True
            else:
                dropped = True
                self._event(RX_DROP)
                if self.last_rx == t - FRAME and self.last_rx_dropped:
                    self._event(REACQ)
                    self.reacq_edge = t
            self.last_rx = t
            self.last_rx_dropped = dropped

        # The slot counter runs to the end of the last old-phase frame, so that TX writes keep out of
        # its slots 1 to 8, and then stops until the restart.
        if self.running and t == self.next_frame:
            if self.reacq_edge is not None and t >= self.reacq_edge + 48:
                self.running = False
            else:
                self.next_frame = t + FRAME
                self._frame(t, rx_accepted, rx_data)

        # TX ingress
        if tx_valid:
            if self.last_tx is None or t - self.last_tx >= FRAME:
                self.last_tx = t
                assert self.write_due is None
                self.write_due = t + 3
                self.write_word = tx_data
                self._decode(t, tx_side)
            else:
                self._event(TX_DROP)

        # requests act after every event of t_end + 4
        if self.request_due == t:
            self._serve()
        if reply_done:
            self.reply_active = False
            self.reply_words = None
        return care, out_valid, out_data, out_side, side_mask


    def _restart_frames(self, t):
        self.running = True
        self.origin = t
        self.next_frame = t

    def _event(self, counter):
        if self.counts[counter] < 0xFFFF:
            self.counts[counter] += 1
        self.top_flags |= 1 << COUNTER_FLAG_BIT[counter]

    def _sram_write(self):
        address = self.write_count & 255
        word = self.write_word
        for a in range(4):
            self.sram[a][address] = (word >> (32 * a)) & 0xFFFFFFFF
        self.write_count += 1
        self.write_due = None

    def _frame(self, t, rx_accepted, rx_data):
        f = self.frame_count
        self.frame_count = f + 1

        # configuration of this frame
        for action in self.frame_actions.pop(f, ()):
            kind = action[0]
            if kind == "lane":
                self.lanes[action[1]].write(action[2], action[3])
            elif kind == "restart":
                self.lanes[action[1]].restart()
            elif kind == "src_sel":
                self.frame_src_sel = action[1]
            else:
                self.frame_tx_delay[action[1]] = action[2]

        # TX pairing and lanes
        writes = self.write_count
        fill = min(writes, 256)
        out_data = 0
        samples = []
        for i in range(4):
            delay = self.frame_tx_delay[i]
            word = 0
            if delay < fill:
                word = self.sram[(self.frame_src_sel >> (2 * i)) & 3][(writes - 1 - delay) & 255]
            r_i = r_q = 0
            if rx_accepted:
                rx_word = rx_data >> (32 * i)
                r_i = signed16(rx_word >> 16)
                r_q = signed16(rx_word)
            _, e_i, e_q, flags = self.lanes[i].frame(signed16(word >> 16), signed16(word),
                                                     rx_accepted, r_i, r_q)
            if self.b1 and flags & 8:
                self.clip_edges[i].append(t + CLIP_FLAG_LAG)
                flags &= ~8
            if flags:
                self._record_flags(i, f, flags)
            if rx_accepted:
                out_data |= pack_sample(e_i, e_q) << (32 * i)
                samples.append((e_i, e_q))
        if rx_accepted:
            self.outputs.append((t + L_OUT, out_data, samples))


    def _record_flags(self, lane, f, flags):
        # Frames this old are at or below N - 6 for every status read still to be evaluated.
        oldest = f if self.status_frame is None else min(f, self.status_frame)
        for bit in range(4):
            if flags >> bit & 1:
                frames = self.flag_frames[lane][bit]
                frames.append(f)
                while frames[0] <= oldest - 6:
                    frames.popleft()
                    self.flag_old[lane][bit] = True

    def _status_lane_words(self):
        n = self.status_frame
        self.status_frame = None
        low = n - 6
        for lane in range(4):
            value = 0
            mask = 0xFF
            for bit in range(4):
                high = n + 2 + (WEIGHT_FLAG_LAG if bit == 2 else 0)
                definite = self.flag_old[lane][bit]
                window = False
                later = deque()
                for f in self.flag_frames[lane][bit]:
                    if f <= low:
                        definite = True
                    elif f < high:
                        window = True
                    else:
                        later.append(f)
                if definite or window:
                    value |= 1 << bit
                if not definite and (window or self.flag_carry[lane][bit]):
                    mask &= ~(1 << bit)
                self.flag_frames[lane][bit] = later
                self.flag_old[lane][bit] = False
                self.flag_carry[lane][bit] = window

            # An event at the capture edge is reported and stays set for the next read.
            if self.b1:
                capture = self.capture_edges[lane]
                if any(edge <= capture for edge in self.clip_edges[lane]):
                    value |= 8
                self.clip_edges[lane] = [edge for edge in self.clip_edges[lane] if edge >= capture]
            self.reply_words[1 + lane] = (TAG_DATA << 6) | value
            self.reply_masks[1 + lane] = mask


    def _decode(self, t, word):
        tag = (word >> 6) & 3
        payload = word & 63
        if tag == 0:
            return
        if tag == TAG_START:
            if self.packet_cmd is not None:
                self._event(BAD_PACKET)
            self.packet_cmd = (payload >> 4) & 3
            self.packet_data = []
            return
        if self.packet_cmd is None:
            self._event(BAD_PACKET)
            return
        if tag == TAG_DATA:
            self.packet_data.append(payload)
            return

        cmd = self.packet_cmd
        data = self.packet_data
        self.packet_cmd = None
        if len(data) != REQUEST_DATA_WORDS[cmd]:
            self._event(BAD_PACKET)
            return
        if self.reply_active:
            self._event(REQUEST_DROP)
            return
        fields = 0
        for payload in data:
            fields = (fields << 6) | payload
        self.reply_active = True
        self.request = (cmd, fields, t)
        self.request_due = t + 4
        self.request_meter = [level >> 16 for level in self.meter]

    def _serve(self):
        cmd, fields, t_end = self.request
        self.request_due = None
        effect = self.frame_count + 2
        words = [(TAG_START << 6) | (cmd << 4)]

        if cmd == CMD_WRITE:
            self._write_register((fields >> 16) & 0xFF, fields & 0xFFFF, effect)
        elif cmd == CMD_READ:
            value = self._read_register((fields >> 4) & 0xFF, self.request_meter)
            words += [(TAG_DATA << 6) | (value >> 10),
                      (TAG_DATA << 6) | ((value >> 4) & 63),
                      (TAG_DATA << 6) | ((value & 15) << 2)]
        elif cmd == CMD_STATUS:
            words += [0, 0, 0, 0, (TAG_DATA << 6) | self.top_flags]
            self.top_flags = 0
            self.status_frame = self.frame_count
            self.capture_edges = [t_end + STATUS_CAPTURE + RING_HOP * lane for lane in range(4)]
        else:
            self.frame_actions.setdefault(effect, []).append(("restart", fields & 3))

        words.append(END_WORD)
        self.reply_words = words
        self.reply_masks = [0xFF] * len(words)
        self.reply_index = 0
        self.reply_edge = t_end + 64


    def _write_register(self, address, value, effect):
        unit = address >> 5
        reg = address & 31
        actions = self.frame_actions.setdefault(effect, [])
        if unit < 4:
            mask = lane_register_mask(reg, self.M)
            if mask:
                self.lane_registers[unit][reg] = value & mask
                actions.append(("lane", unit, reg, value & mask))
        elif unit == 4:
            if reg == 1:
                self.src_sel = value & 0xFF
                actions.append(("src_sel", value & 0xFF))
            elif 2 <= reg <= 5:
                self.tx_delay[reg - 2] = value & 0xFF
                actions.append(("tx_delay", reg - 2, value & 0xFF))

    def _read_register(self, address, meter):
        unit = address >> 5
        reg = address & 31
        if unit < 4:
            return self.lane_registers[unit][reg]
        if unit != 4:
            return 0
        if reg == 0:
            return TOP_ID
        if reg == 1:
            return self.src_sel
        if 2 <= reg <= 5:
            return self.tx_delay[reg - 2]
        if 8 <= reg <= 13:
            return self.counts[reg - 8]
        if 16 <= reg <= 19:
            return meter[reg - 16]
        return 0

    def read(self, address):
        """Register value as of now, without the read path's delays."""
        return self._read_register(address, [level >> 16 for level in self.meter])

    @property
    def counters(self):
        return dict(zip(COUNTER_NAMES, self.counts))

    @property
    def registers(self):
        addresses = [0x80, 0x81, 0x82, 0x83, 0x84, 0x85] + list(range(0x88, 0x8E)) + list(range(0x90, 0x94))
        for unit in range(4):
            addresses += [32 * unit + r for r in range(32) if lane_register_mask(r, self.M)]
        return {address: self.read(address) for address in addresses}
