SAT18_MIN = -(1 << 17)
SAT18_MAX = (1 << 17) - 1


def sat18(value):
    return min(max(value, SAT18_MIN), SAT18_MAX)


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned32(value):
    return value & 0xFFFFFFFF


def clamp32(value):
    return min(max(value, -(1 << 31)), (1 << 31) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)
