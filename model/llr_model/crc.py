POLYNOMIAL = 0x04C11DB7
INIT = 0xFFFFFFFF
RESIDUE = 0xDEBB20E3


def reflect(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def make_table(polynomial=POLYNOMIAL):
    reflected = reflect(polynomial, 32)
    table = []
    for byte in range(256):
        remainder = byte
        for _ in range(8):
            if remainder & 1:
                remainder = remainder >> 1 ^ reflected
            else:
                remainder >>= 1
        table.append(remainder)
    return table


TABLE = make_table()


def crc_register(data, register=INIT):
    for byte in data:
        register = register >> 8 ^ TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    return crc_register(data) ^ 0xFFFFFFFF


def residue(flit):
    return crc_register(flit)


def residue_good(flit):
    return residue(flit) == RESIDUE
