from tile import ALU_CODES, INSTR_FIELDS, LEVEL0, LEVEL1, MASK32, OP_BITS, OP_FIELDS

ZERO = "0"


def source_code(table, name):
    if name == ZERO:
        return 7
    return table.index(name)


def pack_fields(values, table):
    word = 0
    for name, value in values.items():
        lsb, width = table[name]
        if not 0 <= value < (1 << width):
            raise ValueError("%s = %d does not fit in %d bits" % (name, value, width))
        word |= value << lsb
    return word


class Op:
    """One 97-bit cluster operation, built by field name."""

    def __init__(self, **fields):
        self.fields = {}
        self.set(**fields)

    def set(self, **fields):
        for name, value in fields.items():
            if name not in OP_FIELDS:
                raise KeyError(name)
            self.fields[name] = int(value)
        return self

    def alu(self, unit, operation, a, b=ZERO):
        prefix = "alu%d_" % unit
        return self.set(**{
            prefix + "op": ALU_CODES[operation],
            prefix + "a": source_code(LEVEL0[prefix + "a"], a),
            prefix + "b": source_code(LEVEL0[prefix + "b"], b),
            prefix + "en": 1,
        })

    def mul(self, a, b, a_hi=0, b_hi=0, shift=0):
        return self.set(mul_a=source_code(LEVEL0["mul_a"], a), mul_b=source_code(LEVEL0["mul_b"], b),
                        mul_a_hi=a_hi, mul_b_hi=b_hi, mul_shift=shift, mul_en=1)

    def rf_read(self, file, index, circular=False):
        return self.set(**{"rf%d_raddr" % file: index, "rf%d_rcirc" % file: int(circular)})

    def rf_write(self, file, index, source, circular=False):
        return self.set(**{"rf%d_waddr" % file: index, "rf%d_wcirc" % file: int(circular),
                           "rf%d_wsel" % file: source_code(LEVEL1["rf%d_wsel" % file], source),
                           "rf%d_we" % file: 1})

    def rot(self, file):
        return self.set(**{"rf%d_rot" % file: 1})

    def link(self, source):
        return self.set(link_sel=source_code(LEVEL1["link_sel"], source), link_valid=1)

    def shm_write(self, source):
        return self.set(shm_wsel=source_code(LEVEL1["shm_wsel"], source), shm_wr=1)

    def local_data(self, source):
        return self.set(lwd_sel=source_code(LEVEL1["lwd_sel"], source), lwd_ld=1)

    @property
    def word(self):
        return pack_fields(self.fields, OP_FIELDS)


def code_change(field_name, table_key, old, new):
    """XOR mask that turns source `old` into `new` in one select field."""
    table = LEVEL0.get(table_key) or LEVEL1[table_key]
    lsb = OP_FIELDS[field_name][0]
    return (source_code(table, old) ^ source_code(table, new)) << lsb


def bit(field_name):
    return 1 << OP_FIELDS[field_name][0]


def instruction(op=0, variant=0, wi=0, ro=0, halt=0):
    if isinstance(op, Op):
        op = op.word
    return pack_fields({"op": op, "variant": variant, "wi": wi, "ro": ro, "halt": halt}, INSTR_FIELDS)


# REGISTER PORT ADDRESSES

PC_START = 0x0012
CONFLICT_COUNT = 0x0031
ID = 0x0000
WI_PATTERN = 0x0020
RO_PATTERN = 0x0028
CLUSTER_PATTERN = {"hist": 0x250, "coef": 0x258, "shm_rd": 0x260, "shm_wr": 0x268}


def cluster_address(cluster, cfg_address):
    return 0x4000 + 0x1000 * cluster + cfg_address


def shm_address(word):
    return 0x2000 + word


def rf_address(cluster, file, entry):
    return cluster_address(cluster, 0x200 + 32 * file + entry)


def hist_address(cluster, word):
    return cluster_address(cluster, word)


def coef_address(cluster, word):
    return cluster_address(cluster, 0x100 + word)


class Setup:
    """Ordered register-port writes that load one program."""

    def __init__(self):
        self.writes = []

    def write(self, address, data):
        self.writes.append((address, data & MASK32))

    def program(self, instructions, start=0):
        for offset, word in enumerate(instructions):
            base = 0x1000 + 4 * (start + offset)
            for w in range(4):
                self.write(base + w, (word >> (32 * w)) & MASK32)

    def pc_start(self, address):
        self.write(PC_START, address)

    def loop(self, k, start, end, count):
        self.write(0x0014 + 4 * k, start)
        self.write(0x0015 + 4 * k, end)
        self.write(0x0016 + 4 * k, count)

    def stream_pattern(self, which, base, stride1=1, count1=0, stride2=0, count2=0):
        address = WI_PATTERN if which == "wi" else RO_PATTERN
        for offset, value in enumerate((base, stride1, count1, stride2, count2)):
            self.write(address + offset, value)

    def pattern(self, cluster, which, base, stride1=1, count1=0, stride2=0, count2=0):
        address = CLUSTER_PATTERN[which]
        for offset, value in enumerate((base, stride1, count1, stride2, count2)):
            self.write(cluster_address(cluster, address + offset), value)

    def window(self, cluster, file, base, length, pointer):
        for offset, value in enumerate((base, length, pointer)):
            self.write(cluster_address(cluster, 0x240 + 4 * file + offset), value)

    def rf(self, cluster, file, entry, value):
        self.write(rf_address(cluster, file, entry), value)

    def hist(self, cluster, word, value):
        self.write(hist_address(cluster, word), value)

    def coef(self, cluster, word, value):
        self.write(coef_address(cluster, word), value)

    def shm(self, word, value):
        self.write(shm_address(word), value)

    def variant(self, cluster, entry, mask):
        if not 1 <= entry <= 3:
            raise ValueError("variant entry %d is not loadable" % entry)
        if mask >> OP_BITS:
            raise ValueError("variant mask wider than an operation")
        base = 0x0100 + 16 * cluster + 4 * entry
        for w in range(4):
            self.write(base + w, (mask >> (32 * w)) & MASK32)


def fold(timeline, period):
    """Pack a slot-by-slot instruction list into IMEM words and loops.

    The timeline is cut into blocks of `period` instructions, and a run of identical blocks can become one
    hardware loop. The sequencer has three loops, so the three runs that save the most words are looped and
    the others are written out.
    """
    blocks = [tuple(timeline[start:start + period]) for start in range(0, len(timeline), period)]
    runs = []
    for block in blocks:
        if runs and runs[-1][0] == block:
            runs[-1][1] += 1
        else:
            runs.append([block, 1])
    saving = sorted(range(len(runs)), key=lambda n: -(runs[n][1] - 1) * len(runs[n][0]))
    looped = {n for n in saving[:3] if runs[n][1] > 1}
    words = []
    loops = []
    for n, (block, count) in enumerate(runs):
        if n in looped:
            loops.append((len(words), len(words) + len(block) - 1, count))
            words.extend(block)
        else:
            words.extend(block * count)
    if len(words) > 256:
        raise ValueError("program of %d words does not fit the instruction memory" % len(words))
    return words, loops


class Variants:
    """Allocates VARIANT entries so that an instruction can carry a different operation to each cluster.

    The broadcast operation is the one most clusters need, and the entry holds each cluster's difference
    from it. A cluster that needs the broadcast operation has a zero mask, so a field that is clear in the
    broadcast operation is never set by accident in another slot.
    """

    def __init__(self):
        self.entries = []

    def instruction(self, ops, **streams):
        words = [op.word if isinstance(op, Op) else op for op in ops]
        base = max(words, key=words.count)
        masks = tuple(word ^ base for word in words)
        index = 0
        if any(masks):
            if masks not in self.entries:
                if len(self.entries) == 3:
                    raise ValueError("more than three cluster variants")
                self.entries.append(masks)
            index = self.entries.index(masks) + 1
        return instruction(base, index, **streams)

    def load(self, setup):
        for index, masks in enumerate(self.entries, 1):
            for cluster, mask in enumerate(masks):
                if mask:
                    setup.variant(cluster, index, mask)
