import collections

MASK32 = 0xFFFFFFFF
SHM_WORDS = 2048
LOCAL_WORDS = 256
DONE_DELAY = 16


# Values are 32-bit unsigned integers, or None for a word that was never written (reset contents of the arrays
# and pipeline registers). None propagates through every unit, so a program that relies on reset contents shows
# None in its output stream instead of a plausible number.
class ModelError(Exception):
    pass


# OPERATION WORD

OP_FIELDS = {
    "alu0_op": (0, 4), "alu0_a": (4, 3), "alu0_b": (7, 3), "alu0_en": (10, 1),
    "alu1_op": (11, 4), "alu1_a": (15, 3), "alu1_b": (18, 3), "alu1_en": (21, 1),
    "alu2_op": (22, 4), "alu2_a": (26, 3), "alu2_b": (29, 3), "alu2_en": (32, 1),
    "mul_a": (33, 3), "mul_b": (36, 3), "mul_a_hi": (39, 1), "mul_b_hi": (40, 1),
    "mul_shift": (41, 4), "mul_en": (45, 1),
    "rf0_raddr": (46, 5), "rf0_rcirc": (51, 1), "rf0_waddr": (52, 5), "rf0_wcirc": (57, 1),
    "rf0_wsel": (58, 3), "rf0_we": (61, 1), "rf0_rot": (62, 1),
    "rf1_raddr": (63, 5), "rf1_rcirc": (68, 1), "rf1_waddr": (69, 5), "rf1_wcirc": (74, 1),
    "rf1_wsel": (75, 3), "rf1_we": (78, 1), "rf1_rot": (79, 1),
    "hist_rd": (80, 1), "hist_wr": (81, 1), "coef_rd": (82, 1), "coef_wr": (83, 1),
    "lwd_sel": (84, 3), "lwd_ld": (87, 1),
    "link_sel": (88, 3), "link_valid": (91, 1),
    "shm_rd": (92, 1), "shm_wr": (93, 1), "shm_wsel": (94, 3),
}
OP_BITS = 97

INSTR_FIELDS = {
    "op": (0, 97), "variant": (97, 2), "wi": (99, 1), "ro": (100, 1), "halt": (101, 1),
}


def field(word, name, table=OP_FIELDS):
    lsb, width = table[name]
    return (word >> lsb) & ((1 << width) - 1)


def decode(word, table=OP_FIELDS):
    return {name: field(word, name, table) for name in table}


# SOURCE LISTS

LEVEL0 = {
    "alu0_a": ("RF0", "A0", "A1", "M", "L", "S"),
    "alu0_b": ("RF1", "A0", "A2", "M", "C", "H"),
    "alu1_a": ("RF0", "A1", "A2", "M", "L", "H"),
    "alu1_b": ("RF1", "A1", "A0", "M", "S", "C"),
    "alu2_a": ("RF0", "A2", "A0", "M", "L", "C"),
    "alu2_b": ("RF1", "A2", "A1", "M", "S", "H"),
    "mul_a": ("RF0", "RF1", "H", "S", "L", "A0"),
    "mul_b": ("C", "RF1", "RF0", "S", "A1", "A2"),
}

LEVEL1 = {
    "rf0_wsel": ("A0", "A1", "M", "S", "L"),
    "rf1_wsel": ("A1", "A2", "M", "S", "H"),
    "link_sel": ("A0", "A1", "A2", "M", "L"),
    "shm_wsel": ("A0", "A1", "A2", "M", "RF0"),
    "lwd_sel": ("A0", "A2", "M", "S", "RF1"),
}


def select(sources, table, code):
    if code < len(table):
        return sources[table[code]]
    return 0


# ARITHMETIC

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


ALU_NAMES = ("pass", "add", "sub", "and", "or", "xor", "shl", "shr", "sra", "min", "max", "slt",
             "adds", "subs", "sat16", "pack")
ALU_CODES = {name: code for code, name in enumerate(ALU_NAMES)}


def alu(code, a, b):
    name = ALU_NAMES[code]
    if name in ("pass", "sat16"):
        if a is None:
            return None
        return a & MASK32 if name == "pass" else sat16(signed32(a)) & MASK32
    if a is None or b is None:
        return None
    sa, sb = signed32(a), signed32(b)
    amount = b & 31
    if name == "add":
        result = a + b
    elif name == "sub":
        result = a - b
    elif name == "and":
        result = a & b
    elif name == "or":
        result = a | b
    elif name == "xor":
        result = a ^ b
    elif name == "shl":
        result = a << amount
    elif name == "shr":
        result = (a & MASK32) >> amount
    elif name == "sra":
        result = sa >> amount
    elif name == "min":
        result = min(sa, sb)
    elif name == "max":
        result = max(sa, sb)
    elif name == "slt":
        result = 1 if sa < sb else 0
    elif name == "adds":
        result = sat32(sa + sb)
    elif name == "subs":
        result = sat32(sa - sb)
    else:
        result = ((sat16(sa) & 0xFFFF) << 16) | (sat16(sb) & 0xFFFF)
    return result & MASK32


def multiply(a, b, a_hi, b_hi, shift):
    if a is None or b is None:
        return None
    x = signed16(a >> 16 if a_hi else a)
    y = signed16(b >> 16 if b_hi else b)
    return ((x * y) >> shift) & MASK32


def window_entry(base, length, pointer, offset):
    index = pointer + offset
    if index >= length:
        index -= length
    return (base + index) % 32


# ADDRESS PATTERNS

class Pattern:
    def __init__(self, size, widths):
        self.size = size
        self.widths = widths
        self.registers = [0] * 5
        self.restart()

    def restart(self):
        self.i = 0
        self.j = 0

    def write(self, index, value):
        self.registers[index] = value & ((1 << self.widths[index]) - 1)
        self.restart()

    def signed(self, index):
        width = self.widths[index]
        value = self.registers[index]
        return value - (1 << width) if value >> (width - 1) else value

    def peek(self):
        base = self.registers[0]
        return (base + self.i * self.signed(1) + self.j * self.signed(3)) % self.size

    def next(self):
        address = self.peek()
        self.i += 1
        if self.i >= max(self.registers[2], 1):
            self.i = 0
            self.j += 1
            if self.j >= max(self.registers[4], 1):
                self.j = 0
        return address


# CLUSTER

class Cluster:
    def __init__(self, index):
        self.index = index
        self.rf = [[None] * 32, [None] * 32]
        self.window = [{"base": 0, "len": 32, "ptr": 0}, {"base": 0, "len": 32, "ptr": 0}]
        self.hist = [None] * LOCAL_WORDS
        self.coef = [None] * LOCAL_WORDS
        self.agu = {
            "hist": Pattern(LOCAL_WORDS, (8, 8, 8, 8, 8)),
            "coef": Pattern(LOCAL_WORDS, (8, 8, 8, 8, 8)),
            "shm_rd": Pattern(SHM_WORDS, (11, 11, 11, 11, 11)),
            "shm_wr": Pattern(SHM_WORDS, (11, 11, 11, 11, 11)),
        }
        self.sources = dict.fromkeys(("RF0", "RF1", "A0", "A1", "A2", "M", "H", "C", "S", "L"))
        self.lwd = None
        self.pipe = collections.deque([None] * 4, maxlen=4)

    def entry(self, file, offset, circular):
        if not circular:
            return offset
        window = self.window[file]
        return window_entry(window["base"], window["len"], window["ptr"], offset)


# TILE

class Tile:
    def __init__(self):
        self.clusters = [Cluster(k) for k in range(4)]
        self.shm = [None] * SHM_WORDS
        self.imem = [None] * 256
        self.imem_stage = [0, 0, 0]
        self.variant = [[0] * 4 for _ in range(4)]
        self.loop_start = [0] * 3
        self.loop_end = [0] * 3
        self.loop_count = [0] * 3
        self.pc_start = 0
        self.wi = Pattern(SHM_WORDS, (11, 11, 8, 11, 8))
        self.ro = Pattern(SHM_WORDS, (11, 11, 8, 11, 8))
        self.conflict_count = 0
        self.state = "idle"
        self.pc = 0

    # REGISTER PORT

    def reg_write(self, address, data):
        data &= MASK32
        if address == 0x0002:
            self.scratch = data
        elif address == 0x0010:
            if data & 1:
                raise ModelError("start is given by run(), not by the setup list")
        elif address == 0x0012:
            self.pc_start = data & 0xFF
        elif 0x0014 <= address < 0x0020 and (address - 0x0014) % 4 != 3:
            k, which = divmod(address - 0x0014, 4)
            if which == 0:
                self.loop_start[k] = data & 0xFF
            elif which == 1:
                self.loop_end[k] = data & 0xFF
            else:
                self.loop_count[k] = data & 0xFFFF
        elif 0x0020 <= address <= 0x0024:
            self.wi.write(address - 0x0020, data)
        elif 0x0028 <= address <= 0x002C:
            self.ro.write(address - 0x0028, data)
        elif 0x0100 <= address < 0x0140:
            k, rest = divmod(address - 0x0100, 16)
            entry, word = divmod(rest, 4)
            if entry == 0:
                return
            mask = 1 if word == 3 else MASK32
            value = self.variant[k][entry] & ~(MASK32 << (32 * word))
            self.variant[k][entry] = value | ((data & mask) << (32 * word))
        elif 0x1000 <= address < 0x1400:
            entry, word = divmod(address - 0x1000, 4)
            if word < 3:
                self.imem_stage[word] = data
            else:
                stage = self.imem_stage
                self.imem[entry] = stage[0] | stage[1] << 32 | stage[2] << 64 | data << 96
        elif 0x2000 <= address < 0x2800:
            self.shm[address - 0x2000] = data
        elif 0x4000 <= address < 0x8000 and (address & 0xFFF) < 0x270:
            self.cfg_write(self.clusters[(address - 0x4000) >> 12], address & 0xFFF, data)

    def cfg_write(self, cluster, address, data):
        if address < 0x100:
            cluster.hist[address] = data
        elif address < 0x200:
            cluster.coef[address - 0x100] = data
        elif address < 0x240:
            cluster.rf[(address - 0x200) >> 5][address & 31] = data
        elif address in (0x240, 0x241, 0x242, 0x244, 0x245, 0x246):
            window = cluster.window[(address - 0x240) >> 2]
            name = ("base", "len", "ptr")[address & 3]
            window[name] = data & 0x1F
            if name == "len" and window[name] == 0:
                window[name] = 32
        elif 0x250 <= address < 0x270 and (address & 7) < 5:
            name = ("hist", "coef", "shm_rd", "shm_wr")[(address - 0x250) >> 3]
            cluster.agu[name].write(address & 7, data)

    def reg_read(self, address):
        if address == 0x0000:
            return 0x4A480001
        if address == 0x0012:
            return self.pc_start
        if 0x0014 <= address < 0x0020 and (address - 0x0014) % 4 != 3:
            k, which = divmod(address - 0x0014, 4)
            return (self.loop_start, self.loop_end, self.loop_count)[which][k]
        if 0x0020 <= address <= 0x0024:
            return self.wi.registers[address - 0x0020]
        if 0x0028 <= address <= 0x002C:
            return self.ro.registers[address - 0x0028]
        if address == 0x0031:
            return min(self.conflict_count, MASK32)
        if 0x0100 <= address < 0x0140:
            k, rest = divmod(address - 0x0100, 16)
            entry, word = divmod(rest, 4)
            return (self.variant[k][entry] >> (32 * word)) & MASK32
        if 0x1000 <= address < 0x1400:
            entry, word = divmod(address - 0x1000, 4)
            value = self.imem[entry]
            return None if value is None else (value >> (32 * word)) & MASK32
        if 0x2000 <= address < 0x2800:
            return self.shm[address - 0x2000]
        if 0x4000 <= address < 0x8000:
            return self.cfg_read(self.clusters[(address - 0x4000) >> 12], address & 0xFFF)
        raise ModelError("register 0x%04x is not modelled for reads" % address)

    def cfg_read(self, cluster, address):
        if address < 0x100:
            return cluster.hist[address]
        if address < 0x200:
            return cluster.coef[address - 0x100]
        if address < 0x240:
            return cluster.rf[(address - 0x200) >> 5][address & 31]
        if address in (0x240, 0x241, 0x242, 0x244, 0x245, 0x246):
            return cluster.window[(address - 0x240) >> 2][("base", "len", "ptr")[address & 3]]
        if 0x250 <= address < 0x270 and (address & 7) < 5:
            name = ("hist", "coef", "shm_rd", "shm_wr")[(address - 0x250) >> 3]
            return cluster.agu[name].registers[address & 7]
        return 0

    def apply(self, writes):
        for address, data in writes:
            self.reg_write(address, data)

    # SCHEDULE

    def at(self, edge, action, priority=-1):
        self.events[edge].append((priority, action))

    def bank_access(self, edge, port, address, action, priority):
        self.requests[edge].append((port, address))
        self.touched_shm.add(address)
        self.at(edge, action, priority)

    # SEQUENCER

    def fetch(self):
        pc = self.pc
        self.trace.append(pc)
        word = self.imem[pc]
        if word is None:
            raise ModelError("fetch of unwritten instruction %d" % pc)
        following = pc + 1
        for k in range(3):
            if self.loop_count[k] != 0 and pc == self.loop_end[k]:
                if self.remaining[k] != 0:
                    self.remaining[k] -= 1
                    following = self.loop_start[k]
                    break
                self.remaining[k] = self.loop_count[k] - 1
        self.pc = following & 0xFF
        return word

    # RUN

    def run(self, inputs, slot_limit=1_000_000):
        self.inputs = collections.deque(inputs)
        self.outputs = []
        self.output_slots = []
        self.multiplies = []
        self.events = collections.defaultdict(list)
        self.requests = collections.defaultdict(list)
        self.conflicts = []
        self.conflict_count = 0
        self.trace = []
        self.touched_shm = set()
        for cluster in self.clusters:
            cluster.touched_coef = set()
        self.remaining = [max(count - 1, 0) for count in self.loop_count]
        self.pc = self.pc_start
        self.state = "running"
        self.slot = 0
        halted = False
        while not halted or self.slot <= self.halt_slot + DONE_DELAY:
            if self.slot >= slot_limit:
                raise ModelError("no halt within %d slots" % slot_limit)
            word = 0
            if not halted:
                word = self.fetch()
                halted = bool(field(word, "halt", INSTR_FIELDS))
                if halted:
                    self.halt_slot = self.slot
            self.step(word)
        if self.events:
            raise ModelError("results still in flight when done rises")
        self.state = "done"
        self.done_slot = self.halt_slot + DONE_DELAY
        return self.outputs

    def step(self, word):
        t = self.slot
        fields = decode(word, INSTR_FIELDS)
        issued = 0
        for cluster in self.clusters:
            op = decode(fields["op"] ^ self.variant[cluster.index][fields["variant"]])
            cluster.pipe.appendleft(op)
            issued += op["mul_en"]
            self.stage_d(cluster, t)
            self.stage_r(cluster, t)
            self.stage_e(cluster, t)
            self.stage_w(cluster, t)
        self.multiplies.append(issued)
        self.streams(fields, t)

        edge = t + 1
        self.count_conflicts(edge)
        for _, action in sorted(self.events.pop(edge, []), key=lambda event: event[0]):
            action()
        self.slot = edge

    def stage_d(self, cluster, t):
        op = cluster.pipe[0]
        op["rf_read"] = [cluster.entry(n, op["rf%d_raddr" % n], op["rf%d_rcirc" % n]) for n in (0, 1)]
        op["rf_write"] = [cluster.entry(n, op["rf%d_waddr" % n], op["rf%d_wcirc" % n]) for n in (0, 1)]
        for n in (0, 1):
            if op["rf%d_rot" % n]:
                window = cluster.window[n]
                self.at(t + 1, lambda window=window: window.update(
                    ptr=window["ptr"] + 1 if window["ptr"] + 1 < window["len"] else 0))
        for name, source in (("hist", "H"), ("coef", "C")):
            array = getattr(cluster, name)
            if name == "coef" and (op["coef_wr"] or op["coef_rd"]):
                cluster.touched_coef.add(cluster.agu["coef"].peek())
            if op[name + "_wr"]:
                address = cluster.agu[name].next()
                self.at(t + 1, lambda array=array, address=address, data=cluster.lwd:
                        array.__setitem__(address, data))
            elif op[name + "_rd"]:
                address = cluster.agu[name].next()
                data = array[address]
                self.at(t + 2, lambda source=source, data=data: cluster.sources.__setitem__(source, data))
        if op["shm_rd"]:
            address = cluster.agu["shm_rd"].next()

            def read(address=address):
                data = self.shm[address]
                self.at(t + 7, lambda data=data: cluster.sources.__setitem__("S", data))
            self.bank_access(t + 4, "R%d" % cluster.index, address, read, 0)

    def stage_r(self, cluster, t):
        op = cluster.pipe[1]
        if op is None:
            return
        values = [cluster.rf[n][op["rf_read"][n]] for n in (0, 1)]
        self.at(t + 1, lambda: cluster.sources.update(RF0=values[0], RF1=values[1]))

    def stage_e(self, cluster, t):
        op = cluster.pipe[2]
        if op is None:
            return
        sources = cluster.sources
        for n in range(3):
            if op["alu%d_en" % n]:
                a = select(sources, LEVEL0["alu%d_a" % n], op["alu%d_a" % n])
                b = select(sources, LEVEL0["alu%d_b" % n], op["alu%d_b" % n])
                result = alu(op["alu%d_op" % n], a, b)
                self.at(t + 1, lambda name="A%d" % n, result=result: sources.__setitem__(name, result))
        if op["mul_en"]:
            a = select(sources, LEVEL0["mul_a"], op["mul_a"])
            b = select(sources, LEVEL0["mul_b"], op["mul_b"])
            result = multiply(a, b, op["mul_a_hi"], op["mul_b_hi"], op["mul_shift"])
            self.at(t + 3, lambda result=result: sources.__setitem__("M", result))

    def stage_w(self, cluster, t):
        op = cluster.pipe[3]
        if op is None:
            return
        sources = cluster.sources
        for n in (0, 1):
            if op["rf%d_we" % n]:
                data = select(sources, LEVEL1["rf%d_wsel" % n], op["rf%d_wsel" % n])
                entry = op["rf_write"][n]
                self.at(t + 1, lambda array=cluster.rf[n], entry=entry, data=data: array.__setitem__(entry, data))
        if op["lwd_ld"]:
            data = select(sources, LEVEL1["lwd_sel"], op["lwd_sel"])
            self.at(t + 1, lambda data=data: setattr(cluster, "lwd", data))
        if op["link_valid"]:
            data = select(sources, LEVEL1["link_sel"], op["link_sel"])
            receiver = self.clusters[(cluster.index + 1) % 4]
            self.at(t + 2, lambda data=data: receiver.sources.__setitem__("L", data))
        if op["shm_wr"]:
            address = cluster.agu["shm_wr"].next()
            data = select(sources, LEVEL1["shm_wsel"], op["shm_wsel"])
            self.bank_access(t + 4, "W%d" % cluster.index, address,
                             lambda address=address, data=data: self.shm.__setitem__(address, data),
                             1 + cluster.index)

    def streams(self, fields, t):
        if fields["wi"]:
            if not self.inputs:
                raise ModelError("WI at slot %d with the input stream exhausted" % t)
            data = self.inputs.popleft()
            address = self.wi.next()
            self.bank_access(t + 4, "WI", address,
                             lambda address=address, data=data: self.shm.__setitem__(address, data), 5)
        if fields["ro"]:
            address = self.ro.next()
            self.output_slots.append(t)
            self.bank_access(t + 4, "RO", address,
                             lambda address=address: self.outputs.append(self.shm[address]), 0)

    def count_conflicts(self, edge):
        requests = self.requests.pop(edge, [])
        if requests:
            per_bank = collections.Counter(address & 7 for _, address in requests)
            extra = max(per_bank.values()) - 1
            if extra:
                self.conflict_count += extra
                self.conflicts.append((edge, extra))
