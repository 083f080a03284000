from dataclasses import dataclass

# REGISTER FILE MAP
ENTRY_BETA = 0
ENTRY_G1 = 4
ENTRY_G2 = 8
ENTRY_G3 = 12
ENTRY_R = 16
ENTRY_W = 20
ENTRY_Q = 24
ENTRY_X0 = 16  # PAIR rows name X0 and X1 here, the sequencer maps them by mode
ENTRY_X1 = 20
TEMP_FIRST = 28
TEMP_LAST = 46
ENTRY_C = 47
ENTRIES = 48

# OPERAND B CODES
CODE_PORT_B = 0
CODE_ADDRESS = (1, 5)
CODE_LO = (2, 6)
CODE_HI = (3, 7)
CODE_TIME = (4, 8)
CODE_ZERO = 9
CODE_ONE = 10
CODE_CFG = 11
CODE_LIMIT = 15

# ADDEND SELECT
ADDEND_ZERO = 0
ADDEND_ACC = 1
ADDEND_PORT_B = 2

# PAIR MODES
MODE_LOAD = 1
MODE_ACCESS = 2
MODE_SWEEP = 3

# COMMAND KINDS
COMMANDS = ("CFG_BETA", "CFG_GAMMA", "OPEN", "LOAD_END", "CLOSE_END")

LATENCY_WRITE = 7  # issue (R) to W


@dataclass(eq=False)
class Value:
    name: str
    entry: int = None  # fixed entry, or None for a temporary
    live_in: bool = False

    def __repr__(self):
        return self.name


@dataclass(eq=False)
class Op:
    a: Value
    b: object  # Value read on port B, or an operand B code
    x11: bool = False


@dataclass(eq=False)
class Chain:
    name: str
    ops: list
    start: Value = None  # addend of the first op read on port B, else zero
    sub: bool = False
    dest: Value = None
    tag: int = None


@dataclass
class Work:
    kind: str
    chains: list
    modulo: bool = False
    interval: int = None
    unroll: int = 1
    staging_in_first_stage: bool = False


def _fixed(name, entry, live_in=False):
    return Value(name, entry, live_in)


def _fixed_group(prefix, base, live_in):
    return [_fixed(f"{prefix}{i}", base + i, live_in) for i in range(4)]


def _product_chains(prefix, left, right, dest):
    chains = []
    for k in range(4):
        ops = []
        for i in range(4):
            j = (k - i) % 4
            ops.append(Op(left[i], right[j], x11=(i + j >= 4)))
        chains.append(Chain(f"{prefix}.{k}", ops, dest=dest[k]))
    return chains


def _tuple_chains(prefix, tuple_index, beta, g1, g2, g3, constant, dest):
    chains = []
    for i in range(4):
        ops = []
        if i == 0:
            ops.append(Op(constant, CODE_ADDRESS[tuple_index]))
        ops.append(Op(g1[i], CODE_LO[tuple_index]))
        ops.append(Op(g2[i], CODE_HI[tuple_index]))
        ops.append(Op(g3[i], CODE_TIME[tuple_index]))
        chains.append(Chain(f"{prefix}.{i}", ops, start=beta[i], sub=True, dest=dest[i]))
    return chains


def pair_work(lanes):
    interval = 60 // lanes
    beta = _fixed_group("beta", ENTRY_BETA, True)
    g1 = _fixed_group("G1_", ENTRY_G1, True)
    g2 = _fixed_group("G2_", ENTRY_G2, True)
    g3 = _fixed_group("G3_", ENTRY_G3, True)
    constant = _fixed("C", ENTRY_C, True)
    tuple_chains = []
    step_chains = []
    for u, base in enumerate((ENTRY_X0, ENTRY_X1)):
        d = [Value(f"d{u}_{i}") for i in range(4)]
        old = _fixed_group(f"X{u}old", base, True)
        new = _fixed_group(f"X{u}_", base, False)
        tuple_chains += _tuple_chains(f"D{u}", u, beta, g1, g2, g3, constant, d)
        step_chains += _product_chains(f"S{u}", old, d, new)
    return Work("PAIR", tuple_chains + step_chains, modulo=True, interval=interval,
                unroll=2, staging_in_first_stage=True)


def command_work(kind):
    constant = _fixed("C", ENTRY_C, True)
    chains = []
    if kind == "CFG_BETA":
        for i in range(4):
            dest = _fixed(f"beta{i}", ENTRY_BETA + i)
            chains.append(Chain(f"B.{i}", [Op(constant, CODE_CFG + i)], dest=dest))
    elif kind == "CFG_GAMMA":
        gm = [Value(f"Gm{i}") for i in range(4)]
        g1 = _fixed_group("G1_", ENTRY_G1, False)
        g2 = _fixed_group("G2_", ENTRY_G2, False)
        g3 = _fixed_group("G3_", ENTRY_G3, False)
        for i in range(4):
            chains.append(Chain(f"M.{i}", [Op(constant, CODE_CFG + i)], dest=gm[i]))
        for i in range(4):
            chains.append(Chain(f"G1.{i}", [Op(gm[i], constant)], dest=g1[i]))
        chains += _product_chains("G2", gm, g1, g2)
        chains += _product_chains("G3", gm, g2, g3)
    elif kind == "OPEN":
        for name, base in (("R", ENTRY_R), ("W", ENTRY_W), ("Q", ENTRY_Q)):
            for i in range(4):
                dest = _fixed(f"{name}{i}", base + i)
                code = CODE_ONE if i == 0 else CODE_ZERO
                chains.append(Chain(f"{name}.{i}", [Op(constant, code)], dest=dest))
    elif kind == "LOAD_END":
        w_old = _fixed_group("Wold", ENTRY_W, True)
        q_old = _fixed_group("Qold", ENTRY_Q, True)
        w_new = _fixed_group("W", ENTRY_W, False)
        q_new = _fixed_group("Q", ENTRY_Q, False)
        chains += _product_chains("WQ", w_old, q_old, w_new)
        for i in range(4):
            code = CODE_ONE if i == 0 else CODE_ZERO
            chains.append(Chain(f"Q.{i}", [Op(constant, code)], dest=q_new[i]))
    elif kind == "CLOSE_END":
        r_old = _fixed_group("Rold", ENTRY_R, True)
        q_old = _fixed_group("Qold", ENTRY_Q, True)
        w_old = _fixed_group("Wold", ENTRY_W, True)
        r_new = _fixed_group("R", ENTRY_R, False)
        chains += _product_chains("RQ", r_old, q_old, r_new)
        for i in range(4):
            chains.append(Chain(f"CR.{i}", [Op(r_new[i], CODE_ONE)], tag=i))
        for i in range(4):
            chains.append(Chain(f"CW.{i}", [Op(w_old[i], CODE_ONE)], tag=4 + i))
    else:
        raise ValueError(kind)
    return Work(kind, chains)
