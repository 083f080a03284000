P = 0x78000001
MONT_SHIFT = 32
W_NONRESIDUE = 11

# 2^64 mod p, held in entry 47 of the register file
C64 = pow(2, 64, P)
MONT_INVERSE = pow(2, -MONT_SHIFT, P)


def mont_mul(x, y):
    if not (0 <= x < 2**31 and 0 <= y < 2**31):
        raise ValueError("MontMul operand out of range")
    return x * y * MONT_INVERSE % P


def to_mont(x):
    return x * 2**MONT_SHIFT % P


def from_mont(x):
    return x * MONT_INVERSE % P


def ext_add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def ext_sub(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


def ext_mul(a, b):
    out = [0, 0, 0, 0]
    for i in range(4):
        for j in range(4):
            term = a[i] * b[j]
            if i + j >= 4:
                term *= W_NONRESIDUE
            out[(i + j) % 4] += term
    return tuple(x % P for x in out)


def ext_scale(a, s):
    return tuple(x * s % P for x in a)


ONE = (1, 0, 0, 0)


def fingerprint(beta, gamma, address, value_lo, value_hi, timestamp):
    gamma2 = ext_mul(gamma, gamma)
    gamma3 = ext_mul(gamma2, gamma)
    f = ext_add((address % P, 0, 0, 0), ext_scale(gamma, value_lo))
    f = ext_add(f, ext_scale(gamma2, value_hi))
    f = ext_add(f, ext_scale(gamma3, timestamp))
    return ext_sub(beta, f)
