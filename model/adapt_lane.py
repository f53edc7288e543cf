"""Cycle-exact reference model of one adaptation lane, at its ports."""

from dataclasses import dataclass, field

LEVEL_RESET = (-18432, -6144, 6144, 18432)
PRODUCT_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (1, 1), (1, 2), (1, 3),
                 (1, 4), (2, 2), (2, 3), (2, 4), (3, 3), (3, 4), (4, 4))
DC_REGRESSOR = 4096
GROUPS = 8
CONTEXTS = 64
SYMBOLS = 4


def saturate16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Settings:
    enable: bool = True
    linear_start: int = 2
    product_start: int = 7
    linear_shift: int = 2
    product_shift: int = 6
    level_shift: int = 6


@dataclass(frozen=True)
class Symbol:
    window: tuple
    soft: int
    d_prev: int
    d_cur: int
    d_next: int

    @property
    def context(self):
        return 16 * self.d_prev + 4 * self.d_cur + self.d_next


@dataclass(frozen=True)
class TableRequest:
    write: bool
    group: int
    context: int
    data: tuple = (0, 0, 0, 0)


@dataclass
class Outputs:
    update: dict = field(default_factory=dict)
    stat: tuple = (None, None, None, None)
    table_done: bool = False
    table_rdata: tuple = None


def regressors(symbol, settings, group):
    x = symbol.window
    if group < 4:
        start = settings.linear_start + 4 * group
        return [x[start + k] for k in range(4)]
    base = min(settings.product_start, 14)
    a = [x[base + i] for i in range(5)]
    products = [a[i] * a[m] for i, m in PRODUCT_PAIRS]
    values = products[4 * (group - 4):4 * (group - 4) + 4]
    if group == 7:
        values.append(DC_REGRESSOR)
    return values


def gradient(regressor, negative, shift):
    return (regressor if negative else -regressor) >> shift


def level_step(shift):
    return 64 >> shift if shift <= 6 else 0


class Lane:
    def __init__(self, num_banks=8):
        assert 4 <= num_banks <= 8
        self.num_banks = num_banks
        depth = 64 if num_banks == 8 else 128
        self.memory = [[None] * depth for _ in range(num_banks)]
        self.levels = list(LEVEL_RESET)
        self.level_limits = [0] * 4
        self.pointer = [bank % 4 for bank in range(num_banks)]
        self.upper_next = [False] * num_banks
        self.s0 = None
        self.s1 = [None] * SYMBOLS
        self.table_register = None
        self.write_pipe = [({}, None)] * 4
        self.rdata = None

    def location(self, group, context):
        bank = group % self.num_banks
        return bank, 64 * (group >= self.num_banks) + context

    def peek(self, group, context):
        bank, address = self.location(group, context)
        return self.memory[bank][address]

    def poke(self, group, context, taps):
        bank, address = self.location(group, context)
        self.memory[bank][address] = tuple(taps)

    def groups_of(self, bank):
        upper = bank + self.num_banks
        return (bank, upper) if upper < GROUPS else (bank,)

    def _read(self, group, context, what):
        value = self.peek(group, context)
        if value is None:
            raise ValueError(f"{what} reads group {group} context {context}, never loaded")
        return value

    def _stage2(self):
        written = {}
        rdata = None
        table = self.table_register
        for bank in range(self.num_banks):
            if table is not None and table.group % self.num_banks == bank:
                if table.write:
                    taps = tuple(table.data)
                    self.poke(table.group, table.context, taps)
                    written[table.group] = (table.context, taps)
                else:
                    rdata = self._read(table.group, table.context, "table read")
                continue

            granted = None
            for offset in range(SYMBOLS):
                symbol = (self.pointer[bank] + offset) % SYMBOLS
                if self.s1[symbol] is not None:
                    granted = symbol
                    break
            if granted is None:
                continue
            self.pointer[bank] = (granted + 1) % SYMBOLS

            groups = self.groups_of(bank)
            group = groups[0]
            if len(groups) == 2:
                group = groups[1] if self.upper_next[bank] else groups[0]
                self.upper_next[bank] = not self.upper_next[bank]

            symbol, settings, negative, context = self.s1[granted]
            old = self._read(group, context, "update")
            shift = settings.linear_shift if group < 4 else settings.product_shift
            new = tuple(saturate16(old[k] + gradient(r, negative, shift))
                        for k, r in enumerate(regressors(symbol, settings, group)))
            self.poke(group, context, new)
            written[group] = (context, new)
        return written, (rdata if table is not None else None), table is not None

    def step(self, symbols=(None,) * SYMBOLS, settings=Settings(), table=None):
        """Advance one core cycle with these inputs on the pins; return what the
        outputs show during the same cycle."""
        update, table_done = self.write_pipe[-1]
        if table_done is not None:
            self.rdata = table_done[1] if table_done[1] is not None else self.rdata
        outputs = Outputs(
            update=dict(update),
            stat=tuple((entry[2], entry[0].d_cur) if entry else None for entry in self.s1),
            table_done=table_done is not None,
            table_rdata=self.rdata)

        written, rdata, had_table = self._stage2()
        done = (True, rdata) if had_table else None
        self.write_pipe = [(written, done)] + self.write_pipe[:-1]

        stage1 = [None] * SYMBOLS
        if self.s0 is not None:
            captured, captured_settings = self.s0
            up = [0] * 4
            down = [0] * 4
            for s, symbol in enumerate(captured):
                if symbol is None:
                    continue
                error = 64 * symbol.soft - self.levels[symbol.d_cur]
                negative = error < 0
                # Release 1.3: an exact zero counts in neither p_k nor n_k,
                # so it moves no level; its sign for the taps and the
                # statistics stays non-negative.
                if error < 0:
                    down[symbol.d_cur] += 1
                elif error > 0:
                    up[symbol.d_cur] += 1
                stage1[s] = (symbol, captured_settings, negative, symbol.context)
            step = level_step(captured_settings.level_shift)
            for k in range(4):
                moved = self.levels[k] + (up[k] - down[k]) * step
                self.level_limits[k] += moved != saturate16(moved)
                self.levels[k] = saturate16(moved)
        self.s1 = stage1

        self.table_register = table
        if settings.enable and any(s is not None for s in symbols):
            self.s0 = (tuple(symbols), settings)
        else:
            self.s0 = None
        return outputs

    def reset(self):
        self.levels = list(LEVEL_RESET)
        self.pointer = [bank % 4 for bank in range(self.num_banks)]
        self.upper_next = [False] * self.num_banks
        self.s0 = None
        self.s1 = [None] * SYMBOLS
        self.table_register = None
        self.write_pipe = [({}, None)] * 4


def port_word(update):
    """Update port of one lane as (valid, context bus, taps bus), taps as bits [15:6]."""
    valid = 0
    contexts = 0
    taps = 0
    for group, (context, values) in update.items():
        valid |= 1 << group
        contexts |= context << (6 * group)
        for k, value in enumerate(values):
            taps |= ((value >> 6) & 0x3FF) << (40 * group + 10 * k)
    return valid, contexts, taps


def signature(update):
    """32-bit hash of one lane's update port in one cycle, invalid slots as zero."""
    valid, contexts, taps = port_word(update)
    value = 0x811C9DC5
    for group in range(GROUPS):
        slot = 0
        if valid >> group & 1:
            slot = (1 << 46) | ((contexts >> (6 * group) & 0x3F) << 40) | (taps >> (40 * group) & ((1 << 40) - 1))
        for chunk in (slot & 0xFFFFFFFF, slot >> 32):
            value = ((value ^ chunk) * 0x9E3779B1) & 0xFFFFFFFF
            value = ((value << 7) | (value >> 25)) & 0xFFFFFFFF
    return value
