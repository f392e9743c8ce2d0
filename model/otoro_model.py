from dataclasses import dataclass, field

# ARRAY AND TIMING CONSTANTS
ROWS = 4
COLS = 8
RF_DEPTH = 6
BANK_WORDS = 256
CTX_WORDS = 64
MATRIX_LATENCY = 19
CREDIT_RETURN = 2
CREDITS = MATRIX_LATENCY + CREDIT_RETURN
LOOP_LATENCY_MAX = 24
LOOP_OUT_OFFSET = 4
LANE_DELAY_MAX = 7
AGE_MIN = 4
AGE_MAX = 63
MODE_MATRIX = 0
MODE_LOOP = 1
MODE_LOAD = 2


# WORD ARITHMETIC

def u16(x):
    return x & 0xFFFF


def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def s32(x):
    x &= 0xFFFFFFFF
    return x - 0x100000000 if x & 0x80000000 else x


def sat16(x):
    return max(-32768, min(32767, x))


def lanes(word, count):
    return [s16(word >> (16 * i)) for i in range(count)]


def pack(values):
    word = 0
    for i, value in enumerate(values):
        word |= u16(value) << (16 * i)
    return word


def round_shift(total, shift):
    """Shift, round half up and saturate one 32-bit sum to 16 bits."""
    bias = (1 << (shift - 1)) if shift > 0 else 0
    return sat16((s32(total) + bias) >> shift)


# MEMORIES

class UndefinedRead(ValueError):
    """A job uses a memory word that no load or loop write has defined."""


def defined(word, what):
    if word is None:
        raise UndefinedRead(f"{what} is used before any load or write has defined it")
    return word


@dataclass
class Chip:
    """Contents of the banks and context memories, which no reset clears.

    The memories hold no defined value at power-up: None stands for a word that
    nothing has written yet, and a job that uses one raises UndefinedRead.
    """
    banks: list = field(default_factory=lambda: [[[None] * BANK_WORDS for _ in range(COLS)] for _ in range(2)])
    contexts: list = field(default_factory=lambda: [[None] * CTX_WORDS for _ in range(COLS)])

    def copy(self):
        other = Chip()
        other.banks = [[list(words) for words in bank] for bank in self.banks]
        other.contexts = [[None if word is None else list(word) for word in memory] for memory in self.contexts]
        return other


@dataclass
class LoadConfig:
    slice: int = 0
    broadcast: bool = False
    target: int = 0
    first: int = 0
    words: int = 1

    @classmethod
    def decode(cls, value):
        return cls(value & 7, bool(value >> 3 & 1), value >> 4 & 3, value >> 8 & 0xFF, (value >> 16 & 0xFF) + 1)

    def encode(self):
        return (self.slice | self.broadcast << 3 | self.target << 4 | self.first << 8
                | (self.words - 1) << 16)

    def beats(self):
        return self.words * (ROWS if self.target == 2 else 1)


def load(chip, config, beats):
    """Write the words that the accepted beats complete, as a load does."""
    slices = range(COLS) if config.broadcast else [config.slice]
    per_word = ROWS if config.target == 2 else 1
    for index in range(len(beats) // per_word):
        group = [beat & 0xFFFFFFFFFFFFFFFF for beat in beats[index * per_word:(index + 1) * per_word]]
        for column in slices:
            if config.target == 2:
                chip.contexts[column][(config.first + index) % CTX_WORDS] = list(group)
            elif config.target in (0, 1):
                chip.banks[config.target][column][(config.first + index) % BANK_WORDS] = group[0]
            else:
                raise ValueError("load target 3 is reserved")


# MATRIX MODE

@dataclass
class MatrixConfig:
    vectors: int = 1      # L
    passes: int = 1       # P
    tile: int = 1         # T
    weight_addr: int = 0
    weight_bank: int = 0
    shift: int = 0

    @classmethod
    def decode(cls, shape, weight, shift):
        return cls((shape & 0xFF) + 1, (shape >> 8 & 0xFF) + 1, (shape >> 16 & 0xFF) + 1,
                   weight & 0xFF, weight >> 8 & 1, shift & 0x1F)

    def shape(self):
        return (self.vectors - 1) | (self.passes - 1) << 8 | (self.tile - 1) << 16

    def weight(self):
        return self.weight_addr | self.weight_bank << 8

    @property
    def job(self):
        return self.vectors * self.passes


@dataclass
class Output:
    data: int
    last: bool


class Matrix:
    """Matrix mode from a start: call beat() for every accepted beat in order."""

    def __init__(self, chip, config):
        self.chip = chip
        self.config = config
        self.n = 0
        self.sums = [[0] * COLS for _ in range(config.vectors)]
        self.tlast_error = False

    def in_last_pass(self, n=None):
        n = self.n if n is None else n
        return n // self.config.vectors == self.config.passes - 1

    def weights(self, n):
        address = (self.config.weight_addr + n // self.config.tile) % BANK_WORDS
        bank = self.chip.banks[self.config.weight_bank]
        return [lanes(defined(bank[column][address], f"bank {self.config.weight_bank} word {address} of slice {column}"),
                      ROWS) for column in range(COLS)]

    def beat(self, data, tlast=False):
        """Return the Output that the beat sends, or None."""
        config = self.config
        n = self.n
        position = n % config.vectors
        activations = lanes(data, ROWS)
        weights = self.weights(n)
        if bool(tlast) != (n == config.job - 1):
            self.tlast_error = True
        for column in range(COLS):
            total = sum(activations[row] * weights[column][row] for row in range(ROWS))
            if n < config.vectors:
                self.sums[position][column] = s32(total)
            else:
                self.sums[position][column] = s32(self.sums[position][column] + total)
        self.n = (n + 1) % config.job
        if n // config.vectors != config.passes - 1:
            return None
        values = [round_shift(total, config.shift) for total in self.sums[position]]
        return Output(pack(values), n == config.job - 1)


# LOOP INSTRUCTIONS

OPS = ["PASSA", "ADD", "SUB", "AND", "OR", "XOR", "SHL", "SHRA", "SHRL",
       "MIN", "MAX", "ADDS", "SUBS", "ABS", "SLT", "PASSB"]
SOURCES = ["N", "S", "E", "W", "RF", "BA", "BB", "IMM"]
RSELS = ["ALU", "LO", "Q15", "HI"]
BANK_NONE, BANK_READ, BANK_WRITE = 0, 1, 2


@dataclass
class BankControl:
    mode: int = BANK_NONE
    rel: bool = False
    inc: bool = False
    offset: int = 0
    age: int = 0

    @classmethod
    def decode(cls, value):
        return cls(value & 3, bool(value >> 2 & 1), bool(value >> 3 & 1), value >> 4 & 0xFF, value >> 12 & 0x3F)

    def encode(self):
        return self.mode | self.rel << 2 | self.inc << 3 | (self.offset & 0xFF) << 4 | (self.age & 0x3F) << 12


@dataclass
class Instruction:
    op: int = 0
    srca: int = 0
    srcb: int = 0
    ra: int = 0
    rb: int = 0
    rsel: int = 0
    wd: int = 0
    age: int = 0
    imm: int = 0
    bank: int = 0

    @classmethod
    def decode(cls, word):
        return cls(word & 0xF, word >> 4 & 7, word >> 7 & 7, word >> 10 & 0xF, word >> 14 & 0xF,
                   word >> 18 & 3, word >> 20 & 0xF, word >> 24 & 0x3F, word >> 30 & 0xFFFF,
                   word >> 46 & 0x3FFFF)

    def encode(self):
        return (self.op | self.srca << 4 | self.srcb << 7 | self.ra << 10 | self.rb << 14
                | self.rsel << 18 | self.wd << 20 | self.age << 24 | u16(self.imm) << 30
                | self.bank << 46)


def assemble(text):
    """Assemble one instruction.

    Syntax: OP [a] [b] [key=value | flag ...], with sources N S E W BA BB,
    registers R0 to R15 and immediates #value. Keys: rsel=alu|lo|q15|hi,
    wr=Rn@age (an age below 4 writes nothing), bank=read|write, off=, bage=,
    and the flags rel and inc. Both operands share one IMM field.
    """
    tokens = text.replace(",", " ").split()
    insn = Instruction(op=OPS.index(tokens[0].upper()))
    control = BankControl()
    operands = []
    imm = None
    for token in tokens[1:]:
        key, _, value = token.partition("=")
        key = key.lower()
        if not value and key not in ("rel", "inc"):
            operands.append(token)
        elif key == "rsel":
            insn.rsel = RSELS.index(value.upper())
        elif key == "wr":
            register, _, age = value.partition("@")
            insn.wd, insn.age = int(register[1:]), int(age)
        elif key == "bank":
            control.mode = {"read": BANK_READ, "write": BANK_WRITE}[value.lower()]
        elif key == "off":
            control.offset = int(value, 0) & 0xFF
        elif key == "bage":
            control.age = int(value)
        elif key == "rel":
            control.rel = True
        elif key == "inc":
            control.inc = True
        else:
            raise ValueError(f"unknown field {token!r} in {text!r}")
    if len(operands) > 2:
        raise ValueError(f"too many operands in {text!r}")
    for slot, operand in enumerate(operands):
        name = operand.upper()
        if name.startswith("#"):
            value = u16(int(operand[1:], 0))
            if imm is not None and imm != value:
                raise ValueError(f"two immediates in {text!r}")
            imm, source, register = value, SOURCES.index("IMM"), 0
        elif name.startswith("R") and name[1:].isdigit():
            source, register = SOURCES.index("RF"), int(name[1:])
        else:
            source, register = SOURCES.index(name), 0
        if slot == 0:
            insn.srca, insn.ra = source, register
        else:
            insn.srcb, insn.rb = source, register
    insn.imm = imm or 0
    insn.bank = control.encode()
    return insn.encode()


def alu(op, a, b):
    name = OPS[op]
    if name == "PASSA":
        return a
    if name == "ADD":
        return s16(a + b)
    if name == "SUB":
        return s16(a - b)
    if name == "AND":
        return s16(a & b)
    if name == "OR":
        return s16(a | b)
    if name == "XOR":
        return s16(a ^ b)
    if name == "SHL":
        return s16(a << (b & 15))
    if name == "SHRA":
        return a >> (b & 15)
    if name == "SHRL":
        return s16(u16(a) >> (b & 15))
    if name == "MIN":
        return min(a, b)
    if name == "MAX":
        return max(a, b)
    if name == "ADDS":
        return sat16(a + b)
    if name == "SUBS":
        return sat16(a - b)
    if name == "ABS":
        return sat16(abs(a))
    if name == "SLT":
        return int(a < b)
    return b


def select(rsel, alu_result, product):
    if rsel == 0:
        return alu_result
    if rsel == 1:
        return s16(product)
    if rsel == 2:
        return s16(product >> 15)
    return s16(product >> 16)


# LOOP MODE

@dataclass
class LoopConfig:
    ii: int = 1
    latency: int = 4
    lane_delay: list = field(default_factory=lambda: [0] * COLS)

    @classmethod
    def decode(cls, loop_cfg, lane_delay):
        return cls((loop_cfg & 0x3F) + 1, loop_cfg >> 8 & 0x1F, [lane_delay >> (3 * c) & 7 for c in range(COLS)])

    def loop_cfg(self):
        return (self.ii - 1) | self.latency << 8

    def lane_delays(self):
        return sum((delay & 7) << (3 * c) for c, delay in enumerate(self.lane_delay))

    def legal(self):
        return LOOP_OUT_OFFSET + max(self.lane_delay) <= self.latency <= LOOP_LATENCY_MAX


class Loop:
    """Loop mode as the step machine, from a start.

    iterations holds one entry per iteration, (data, tlast) for a valid one
    and None for an empty one. run() returns the outputs of the valid
    iterations in order and leaves the banks of chip as the steps left them.
    Steps run until the last valid iteration has reached age 63, as after a stop.
    """

    def __init__(self, chip, config):
        if not config.legal():
            raise ValueError("declared latency outside the specification's range")
        self.chip = chip
        self.config = config

    def run(self, iterations):
        config, chip = self.config, self.chip
        ii = config.ii
        valid = [entry is not None for entry in iterations]
        if not any(valid):
            return []
        last = max(j for j, ok in enumerate(valid) if ok)
        final = last * ii + max(AGE_MAX, config.latency - LOOP_OUT_OFFSET - min(config.lane_delay))

        def started_valid(step):
            return step >= 0 and step % ii == 0 and step // ii < len(valid) and valid[step // ii]

        def enabled(step, age):
            return age >= AGE_MIN and started_valid(step - age)

        result = [[0] * COLS for _ in range(ROWS)]
        product = [[0] * COLS for _ in range(ROWS)]
        regs = [[[0] * RF_DEPTH for _ in range(COLS)] for _ in range(ROWS)]
        reg_writes = []          # (step, row, column, register, value)
        read_reg = [[0] * COLS for _ in range(2)]
        read_loads = []          # (step, bank, column, word)
        pointer = [[0] * COLS for _ in range(2)]
        bank_writes = []         # (step, bank, column, address, word)
        west = [0] * ROWS
        outputs = {}

        for step in range(final + 1):
            # writes that become visible at this step
            for entry in [w for w in reg_writes if w[0] <= step - 1]:
                regs[entry[1]][entry[2]][entry[3]] = entry[4]
                reg_writes.remove(entry)
            for entry in [w for w in read_loads if w[0] <= step - 2]:
                read_reg[entry[1]][entry[2]] = entry[3]
                read_loads.remove(entry)
            for entry in [w for w in bank_writes if w[0] <= step - 3]:
                chip.banks[entry[1]][entry[2]][entry[3]] = entry[4]
                bank_writes.remove(entry)
            if started_valid(step - 2):
                west = lanes(iterations[(step - 2) // ii][0], ROWS)

            context = step % ii
            new_result = [[0] * COLS for _ in range(ROWS)]
            new_product = [[0] * COLS for _ in range(ROWS)]
            for column in range(COLS):
                words = defined(chip.contexts[column][context], f"context {context} of slice {column}")
                for row in range(ROWS):
                    insn = Instruction.decode(words[row])

                    def operand(source, register):
                        name = SOURCES[source]
                        if name == "N":
                            return result[row - 1][column] if row > 0 else 0
                        if name == "S":
                            return result[row + 1][column] if row < ROWS - 1 else 0
                        if name == "E":
                            return result[row][column + 1] if column < COLS - 1 else 0
                        if name == "W":
                            return result[row][column - 1] if column > 0 else west[row]
                        if name == "RF":
                            return regs[row][column][register] if register < RF_DEPTH else 0
                        if name == "BA":
                            return lanes(defined(read_reg[0][column], f"bank 0 read of slice {column}"), ROWS)[row]
                        if name == "BB":
                            return lanes(defined(read_reg[1][column], f"bank 1 read of slice {column}"), ROWS)[row]
                        return s16(insn.imm)

                    a = operand(insn.srca, insn.ra)
                    b = operand(insn.srcb, insn.rb)
                    new_product[row][column] = a * b
                    value = select(insn.rsel, alu(insn.op, a, b), product[row][column])
                    new_result[row][column] = value
                    if insn.wd < RF_DEPTH and enabled(step, insn.age):
                        reg_writes.append((step, row, column, insn.wd, value))

            # bank accesses, addresses from the pointers left by earlier steps
            for column in range(COLS):
                words = defined(chip.contexts[column][context], f"context {context} of slice {column}")
                for bank in range(2):
                    control = BankControl.decode(words[bank] >> 46)
                    address = ((pointer[bank][column] if control.rel else 0) + control.offset) % BANK_WORDS
                    allowed = enabled(step, control.age)
                    if control.mode == BANK_READ:
                        collision = any(w[0] == step - 2 and w[1] == bank and w[2] == column for w in bank_writes)
                        if not collision:
                            read_loads.append((step, bank, column, chip.banks[bank][column][address]))
                    elif control.mode == BANK_WRITE and allowed:
                        word = pack([new_result[row][column] for row in range(ROWS)])
                        bank_writes.append((step, bank, column, address, word))
                    # the pointer steps whatever MODE is, 0 and 3 included
                    if control.inc and allowed:
                        pointer[bank][column] = (pointer[bank][column] + 1) % BANK_WORDS

            result, product = new_result, new_product

            # output lanes due at this step
            for column in range(COLS):
                offset = config.latency - LOOP_OUT_OFFSET - config.lane_delay[column]
                if (step - offset) % ii == 0 and started_valid(step - offset):
                    outputs.setdefault((step - offset) // ii, [0] * COLS)[column] = result[ROWS - 1][column]

        for entry in sorted(bank_writes):
            chip.banks[entry[1]][entry[2]][entry[3]] = entry[4]
        return [Output(pack(outputs[j]), bool(iterations[j][1])) for j in range(len(valid)) if valid[j]]


def program_words(rows):
    """Assemble one context word from four instruction texts, row 0 first."""
    return [assemble(text) for text in rows]


# PORT TIMING

class PortTiming:
    """The credit rule for s_axis_tready and the output rule for m_axis.

    Call edge() once per edge of a running operation, in order, with the
    source's offer and the sink's m_axis_tready; it returns whether a beat
    is accepted and whether an output leaves at that edge.
    """

    def __init__(self, latency, credits, ii=1, last_pass=None):
        self.latency = latency
        self.credits = credits
        self.ii = ii
        self.last_pass = last_pass or (lambda n: True)
        self.edge_index = 0
        self.beats = 0
        self.accepted_last = 0
        self.departures = []
        self.queue = []
        self.last_departure = None

    def ready(self):
        returned = sum(1 for e in self.departures if e <= self.edge_index - CREDIT_RETURN)
        step_ok = self.edge_index % self.ii == 0
        credit_ok = not self.last_pass(self.beats) or self.accepted_last - returned < self.credits
        return step_ok and credit_ok

    def edge(self, offered, out_ready):
        t = self.edge_index
        leaves = bool(self.queue) and self.queue[0] <= t and out_ready
        if leaves:
            self.queue.pop(0)
            self.departures.append(t)
        accepted = offered and self.ready()
        if accepted:
            if self.last_pass(self.beats):
                self.accepted_last += 1
                self.queue.append(t + self.latency)
            self.beats += 1
        self.edge_index += 1
        return accepted, leaves


def iterations_passed(gap, ii):
    """Empty iterations between two beats in loop mode with every credit free.

    The source keeps tvalid low for gap cycles after a beat is taken at edge t,
    so the next beat is offered from edge t + gap + 1 and taken at the first
    starting step from there.
    """
    return -(-(gap + 1) // ii) - 1
