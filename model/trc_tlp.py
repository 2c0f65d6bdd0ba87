# ----------------------------------------------------------------------
# trc_tlp.py  TLP slot fields and PCIe byte accounting
# ----------------------------------------------------------------------

from dataclasses import dataclass

RX = 0
TX = 1

# Type classes
CLASS_MRD      = 0
CLASS_MRDLK    = 1
CLASS_MWR      = 2
CLASS_IORD     = 3
CLASS_IOWR     = 4
CLASS_CFGRD    = 5
CLASS_CFGWR    = 6
CLASS_MSG      = 7
CLASS_MSGD     = 8
CLASS_CPL      = 9
CLASS_CPLD     = 10
CLASS_CPLLK    = 11
CLASS_FETCHADD = 12
CLASS_SWAP     = 13
CLASS_CAS      = 14
CLASS_OTHER    = 15

ALLOCATING  = {CLASS_MRD, CLASS_MRDLK, CLASS_IORD, CLASS_IOWR, CLASS_CFGRD, CLASS_CFGWR,
               CLASS_FETCHADD, CLASS_SWAP, CLASS_CAS}
COMPLETIONS = {CLASS_CPL, CLASS_CPLD, CLASS_CPLLK}
ADDRESSED   = {CLASS_MRD, CLASS_MRDLK, CLASS_MWR, CLASS_IORD, CLASS_IOWR,
               CLASS_FETCHADD, CLASS_SWAP, CLASS_CAS}

# Fmt and Type of each TLP name, 3-DW form
FMT_TYPE = {
    'MRd':      0x00, 'MRdLk':    0x01, 'MWr':      0x40,
    'IORd':     0x02, 'IOWr':     0x42,
    'CfgRd0':   0x04, 'CfgRd1':   0x05, 'CfgWr0':   0x44, 'CfgWr1':   0x45,
    'Msg':      0x30, 'MsgD':     0x70,
    'Cpl':      0x0A, 'CplD':     0x4A, 'CplLk':    0x0B, 'CplDLk':   0x4B,
    'FetchAdd': 0x4C, 'Swap':     0x4D, 'CAS':      0x4E,
}

SUCCESSFUL = 0


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def type_class(fmt_type):
    fmt  = fmt_type >> 5
    kind = fmt_type & 0x1F

    if fmt in (0, 1) and kind == 0x00:
        return CLASS_MRD
    if fmt in (0, 1) and kind == 0x01:
        return CLASS_MRDLK
    if fmt in (2, 3) and kind == 0x00:
        return CLASS_MWR
    if fmt == 0 and kind == 0x02:
        return CLASS_IORD
    if fmt == 2 and kind == 0x02:
        return CLASS_IOWR
    if fmt == 0 and kind in (0x04, 0x05):
        return CLASS_CFGRD
    if fmt == 2 and kind in (0x04, 0x05):
        return CLASS_CFGWR
    if fmt == 1 and kind >> 3 == 0b10:
        return CLASS_MSG
    if fmt == 3 and kind >> 3 == 0b10:
        return CLASS_MSGD
    if fmt == 0 and kind == 0x0A:
        return CLASS_CPL
    if fmt == 2 and kind == 0x0A:
        return CLASS_CPLD
    if fmt in (0, 2) and kind == 0x0B:
        return CLASS_CPLLK
    if fmt in (2, 3) and kind == 0x0C:
        return CLASS_FETCHADD
    if fmt in (2, 3) and kind == 0x0D:
        return CLASS_SWAP
    if fmt in (2, 3) and kind == 0x0E:
        return CLASS_CAS
    return CLASS_OTHER


@dataclass(frozen=True)
class Slot:
    """One tap slot with the literal fields that the block decodes."""
    tap:           int
    slot:          int
    time:          int
    fmt_type:      int
    tag:           int = 0
    length:        int = 1
    requester:     int = 0
    completer:     int = 0
    first_be:      int = 0xF
    last_be:       int = 0
    address:       int = 0
    attributes:    int = 0
    status:        int = SUCCESSFUL
    bcm:           int = 0
    byte_count:    int = 4
    lower_address: int = 0
    payload:       int = 0
    error:         int = 0

    @property
    def type_class(self):
        return type_class(self.fmt_type)

    @property
    def is_completion(self):
        return self.type_class in COMPLETIONS

    @property
    def allocates(self):
        return self.type_class in ALLOCATING

    @property
    def has_data(self):
        return bool(self.fmt_type & 0x40)

    @property
    def has_address(self):
        return self.type_class in ADDRESSED

    @property
    def dwords(self):
        return self.length or 1024

    @property
    def bytes(self):
        return self.byte_count or 4096

    @property
    def position(self):
        return 2 * self.tap + self.slot


def tlp(name, tap, slot, time, **fields):
    """A slot from a TLP name, with a 64-bit format when the address needs it."""
    fmt_type = FMT_TYPE[name]
    if fields.get('address', 0) >> 32 and type_class(fmt_type) in ADDRESSED:
        fmt_type |= 0x20
    if type_class(fmt_type) == CLASS_CPLD and 'payload' not in fields:
        fields['payload'] = 4 * (fields.get('length', 1) or 1024)
    return Slot(tap=tap, slot=slot, time=time, fmt_type=fmt_type, **fields)


# ----------------------------------------------------------------------
# Header double words
# ----------------------------------------------------------------------

def attribute_value(dw0):
    tc   = bits(dw0, 22, 20)
    attr = (bits(dw0, 18, 18) << 2) | bits(dw0, 13, 12)
    th   = bits(dw0, 16, 16)
    td   = bits(dw0, 15, 15)
    ep   = bits(dw0, 14, 14)
    at   = bits(dw0, 11, 10)
    return (tc << 9) | (attr << 6) | (th << 5) | (td << 4) | (ep << 3) | (at << 1)


def slot_from_header(tap, slot, time, header, payload=0, error=0):
    """Decode a 128-bit tap header (double word n in bits 32n+31:32n)."""
    dw = [bits(header, 32 * n + 31, 32 * n) for n in range(4)]
    fmt_type = bits(dw[0], 31, 24)
    tag_high = (bits(dw[0], 23, 23) << 9) | (bits(dw[0], 19, 19) << 8)
    fields = dict(tap=tap, slot=slot, time=time, fmt_type=fmt_type,
                  length=bits(dw[0], 9, 0), attributes=attribute_value(dw[0]),
                  payload=payload, error=error)

    if type_class(fmt_type) in COMPLETIONS:
        fields.update(completer=bits(dw[1], 31, 16), status=bits(dw[1], 15, 13),
                      bcm=bits(dw[1], 12, 12), byte_count=bits(dw[1], 11, 0),
                      requester=bits(dw[2], 31, 16), tag=tag_high | bits(dw[2], 15, 8),
                      lower_address=bits(dw[2], 6, 0))
    else:
        if fmt_type & 0x20:
            address = (dw[2] << 32) | (dw[3] & ~3)
        else:
            address = dw[2] & ~3
        fields.update(requester=bits(dw[1], 31, 16), tag=tag_high | bits(dw[1], 15, 8),
                      last_be=bits(dw[1], 7, 4), first_be=bits(dw[1], 3, 0),
                      address=address)
    return Slot(**fields)


def header_of(slot):
    """The 128-bit tap header of a slot; inverse of slot_from_header."""
    a = slot.attributes
    dw0 = ((slot.fmt_type << 24) | (bits(slot.tag, 9, 9) << 23) | (bits(a, 11, 9) << 20)
           | (bits(slot.tag, 8, 8) << 19) | (bits(a, 8, 8) << 18) | (bits(a, 5, 5) << 16)
           | (bits(a, 4, 4) << 15) | (bits(a, 3, 3) << 14) | (bits(a, 7, 6) << 12)
           | (bits(a, 2, 1) << 10) | slot.length)
    if slot.is_completion:
        dw1 = ((slot.completer << 16) | (slot.status << 13) | (slot.bcm << 12)
               | slot.byte_count)
        dw2 = (slot.requester << 16) | (bits(slot.tag, 7, 0) << 8) | slot.lower_address
        dw3 = 0
    else:
        dw1 = ((slot.requester << 16) | (bits(slot.tag, 7, 0) << 8) | (slot.last_be << 4)
               | slot.first_be)
        if slot.fmt_type & 0x20:
            dw2, dw3 = slot.address >> 32, slot.address & 0xFFFFFFFC
        else:
            dw2, dw3 = slot.address & 0xFFFFFFFC, 0
    return dw0 | (dw1 << 32) | (dw2 << 64) | (dw3 << 96)


# ----------------------------------------------------------------------
# Byte accounting (PCIe Base Specification, section 2.3.1.1)
# ----------------------------------------------------------------------

def first_enabled(byte_enables):
    for offset in range(4):
        if byte_enables >> offset & 1:
            return offset
    return 0


def last_disabled(byte_enables):
    for count in range(4):
        if byte_enables >> (3 - count) & 1:
            return count
    return 4


def expected_bytes(request):
    """Byte count that the completions of a request must deliver."""
    kind = request.type_class
    if kind in (CLASS_MRD, CLASS_MRDLK):
        if request.dwords == 1:
            if request.first_be == 0:
                return 1
            return 4 - first_enabled(request.first_be) - last_disabled(request.first_be)
        return (4 * request.dwords - first_enabled(request.first_be)
                - last_disabled(request.last_be))
    if kind in (CLASS_IORD, CLASS_IOWR, CLASS_CFGRD, CLASS_CFGWR):
        return 4
    if kind in (CLASS_FETCHADD, CLASS_SWAP):
        return 4 * request.dwords
    if kind == CLASS_CAS:
        return 2 * request.dwords
    raise ValueError('type class %d does not allocate' % kind)


def request_lower_address(request):
    if request.type_class in (CLASS_IORD, CLASS_IOWR, CLASS_CFGRD, CLASS_CFGWR):
        return bits(request.address, 6, 2) << 2
    return (bits(request.address, 6, 2) << 2) | first_enabled(request.first_be)


def contribution(completion):
    if not completion.has_data:
        return 0
    return min(completion.bytes, 4 * completion.dwords - bits(completion.lower_address, 1, 0))


def is_last(completion):
    return (contribution(completion) == completion.bytes
            or not completion.has_data
            or completion.status != SUCCESSFUL)
