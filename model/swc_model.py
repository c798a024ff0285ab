from dataclasses import dataclass, field

PORTS = 6
HOSTS = (0, 3)
DRIVES = (1, 2, 4, 5)

POSTED = 0
NONPOSTED = 1
COMPLETION = 2
CLASS_NAMES = {POSTED: "P", NONPOSTED: "NP", COMPLETION: "CPL"}

TYPE_MEM = 0b00000
TYPE_MEM_LOCKED = 0b00001
TYPE_IO = 0b00010
TYPE_CFG0 = 0b00100
TYPE_CFG1 = 0b00101
TYPE_CPL = 0b01010
TYPE_CPL_LOCKED = 0b01011
TYPE_FETCH_ADD = 0b01100
TYPE_SWAP = 0b01101
TYPE_CAS = 0b01110
TYPE_ATOMICS = (TYPE_FETCH_ADD, TYPE_SWAP, TYPE_CAS)

STATUS_SC = 0b000
STATUS_UR = 0b001

ALPHA = {0: 0.25, 1: 0.5, 2: 1.0, 3: 2.0, 4: 4.0}
NP_POOL_DEFAULT = 6
CPL_POOL_DEFAULT = 24
RESERVES = 18
DROP_COUNT_MAX = 0xFFFF


# HEADER FIELDS

def dword(beat, n):
    return (beat >> (32 * n)) & 0xFFFFFFFF


def with_dword(beat, n, value):
    mask = 0xFFFFFFFF << (32 * n)
    return (beat & ~mask) | ((value & 0xFFFFFFFF) << (32 * n))


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class Header:
    beat: int

    @property
    def dw0(self):
        return dword(self.beat, 0)

    @property
    def fmt(self):
        return bits(self.dw0, 31, 29)

    @property
    def type(self):
        return bits(self.dw0, 28, 24)

    @property
    def tc(self):
        return bits(self.dw0, 22, 20)

    @property
    def t9(self):
        return bits(self.dw0, 23, 23)

    @property
    def t8(self):
        return bits(self.dw0, 19, 19)

    @property
    def attr(self):
        return (bits(self.dw0, 18, 18) << 2) | bits(self.dw0, 13, 12)

    @property
    def relaxed(self):
        return bits(self.dw0, 13, 13) == 1

    @property
    def length(self):
        value = bits(self.dw0, 9, 0)
        return 1024 if value == 0 else value

    @property
    def has_data(self):
        return bits(self.fmt, 1, 1) == 1

    @property
    def four_dw(self):
        return bits(self.fmt, 0, 0) == 1

    @property
    def requester(self):
        return bits(dword(self.beat, 1), 31, 16)

    @property
    def tag(self):
        return bits(dword(self.beat, 1), 15, 8)

    @property
    def first_be(self):
        return bits(dword(self.beat, 1), 3, 0)

    @property
    def last_be(self):
        return bits(dword(self.beat, 1), 7, 4)

    @property
    def address(self):
        if self.four_dw:
            return (dword(self.beat, 2) << 32) | (dword(self.beat, 3) & 0xFFFFFFFC)
        return dword(self.beat, 2) & 0xFFFFFFFC

    @property
    def target_bus(self):
        return bits(dword(self.beat, 2), 31, 24)

    @property
    def target_device(self):
        return bits(dword(self.beat, 2), 23, 19)

    @property
    def target_function(self):
        return bits(dword(self.beat, 2), 18, 16)

    @property
    def register(self):
        return (bits(dword(self.beat, 2), 11, 8) << 8) | (bits(dword(self.beat, 2), 7, 2) << 2)

    @property
    def is_message(self):
        return bits(self.type, 4, 3) == 0b10

    @property
    def message_routing(self):
        return bits(self.type, 2, 0)

    @property
    def is_memory(self):
        return self.type == TYPE_MEM

    @property
    def is_config(self):
        return self.type in (TYPE_CFG0, TYPE_CFG1)

    @property
    def is_read(self):
        return self.type in (TYPE_MEM, TYPE_MEM_LOCKED) and not self.has_data

    @property
    def is_completion(self):
        return bits(self.type, 4, 1) == bits(TYPE_CPL, 4, 1)

    @property
    def address_routed(self):
        if self.is_message:
            return self.message_routing == 0b001
        return self.type in (TYPE_MEM, TYPE_MEM_LOCKED) or self.type in TYPE_ATOMICS

    @property
    def id_routed(self):
        if self.is_message:
            return self.message_routing == 0b010
        return self.is_completion

    @property
    def tlp_class(self):
        if self.is_completion:
            return COMPLETION
        if self.is_message or (self.is_memory and self.has_data):
            return POSTED
        return NONPOSTED

    @property
    def data_credits(self):
        return (self.length + 3) // 4 if self.has_data else 0

    @property
    def beats(self):
        return 1 + (self.length + 3) // 4 if self.has_data else 1

    @property
    def cells(self):
        return (self.beats + 1) // 2

    @property
    def id_bus(self):
        """Bus number that routes an ID-routed TLP."""
        if self.is_completion or self.is_message or self.is_config:
            return self.target_bus
        return None


# ORDERING

def may_pass_posted(header):
    """A TLP may overtake an older posted TLP of its stream."""
    if header.tlp_class == POSTED:
        return False
    if header.tlp_class == COMPLETION:
        return header.relaxed
    # a non-posted request passes only under ID-based ordering, which the switch does not take
    return False


# ADMISSION

def free_shared(free_cells, unused_pool_cells):
    return free_cells - unused_pool_cells - RESERVES


def admits_posted(queue_cells, cells, shared, alpha_code):
    """Dynamic threshold. The TLP must also fit in the shared cells, since with alpha above one the
    threshold alone lets it take cells that belong to the pools."""
    if cells > shared:
        return False
    return queue_cells + cells <= ALPHA[alpha_code] * shared or queue_cells == 0


def admits_pooled(pool_used, cells, pool):
    return pool_used + cells <= pool


# BRIDGE REGISTERS

@dataclass
class Bridge:
    port: int
    command: int = 0
    primary: int = 0
    secondary: int = 0
    subordinate: int = 0
    mem_base: int = 0          # address bits 31:20
    mem_limit: int = 0
    pref_base: int = 0         # address bits 63:20
    pref_limit: int = 0
    bus_device: int = 0        # bus and device of the last configuration write it completed

    def completer_id(self):
        return self.bus_device << 3

    def in_memory_window(self, address):
        if address >> 32:
            return False
        return self.mem_base <= bits(address, 31, 20) <= self.mem_limit

    def in_prefetchable_window(self, address):
        return self.pref_base <= (address >> 20) <= self.pref_limit

    def claims_address(self, address):
        return self.in_memory_window(address) or self.in_prefetchable_window(address)

    def claims_bus(self, bus):
        return self.secondary <= bus <= self.subordinate


@dataclass
class Switch:
    bridges: list = field(default_factory=lambda: [Bridge(port) for port in range(PORTS)])
    drive_owner_bits: int = 0b1100
    alpha_code: int = 2
    np_pool: list = field(default_factory=lambda: [NP_POOL_DEFAULT] * PORTS)
    cpl_pool: list = field(default_factory=lambda: [CPL_POOL_DEFAULT] * PORTS)
    drops: list = field(default_factory=lambda: [0] * PORTS)

    def owner(self, drive):
        return HOSTS[bits(self.drive_owner_bits, DRIVES.index(drive), DRIVES.index(drive))]

    def virtual_switch(self, port):
        host = port if port in HOSTS else self.owner(port)
        return host, [d for d in DRIVES if self.owner(d) == host]

    # CONFIGURATION SPACE

    def read_register(self, port, offset):
        bridge = self.bridges[port]
        if offset == 0x00:
            return 0
        if offset == 0x04:
            return bridge.command & 0x6
        if offset == 0x08:
            return 0x06040000
        if offset == 0x0C:
            return 0x00010000
        if offset == 0x18:
            return (bridge.subordinate << 16) | (bridge.secondary << 8) | bridge.primary
        if offset == 0x20:
            return ((bridge.mem_limit & 0xFFF) << 20) | ((bridge.mem_base & 0xFFF) << 4)
        if offset == 0x24:
            return ((bridge.pref_limit & 0xFFF) << 20) | (1 << 16) | ((bridge.pref_base & 0xFFF) << 4) | 1
        if offset == 0x28:
            return (bridge.pref_base >> 12) & 0xFFFFFFFF
        if offset == 0x2C:
            return (bridge.pref_limit >> 12) & 0xFFFFFFFF
        if port in HOSTS:
            if offset == 0x100:
                return self.drive_owner_bits
            if offset == 0x104:
                return self.alpha_code
            if 0x108 <= offset < 0x108 + 4 * PORTS:
                index = (offset - 0x108) // 4
                return (self.cpl_pool[index] << 8) | self.np_pool[index]
            if 0x120 <= offset < 0x120 + 4 * PORTS:
                return self.drops[(offset - 0x120) // 4]
        return 0

    def write_register(self, port, offset, value, byte_enables):
        mask = 0
        for byte in range(4):
            if byte_enables & (1 << byte):
                mask |= 0xFF << (8 * byte)
        value = (self.read_register(port, offset) & ~mask) | (value & mask)
        bridge = self.bridges[port]
        if offset == 0x04:
            bridge.command = value & 0x6
        elif offset == 0x18:
            bridge.primary = bits(value, 7, 0)
            bridge.secondary = bits(value, 15, 8)
            bridge.subordinate = bits(value, 23, 16)
        elif offset == 0x20:
            bridge.mem_base = bits(value, 15, 4)
            bridge.mem_limit = bits(value, 31, 20)
        elif offset == 0x24:
            bridge.pref_base = (bridge.pref_base & ~0xFFF) | bits(value, 15, 4)
            bridge.pref_limit = (bridge.pref_limit & ~0xFFF) | bits(value, 31, 20)
        elif offset == 0x28:
            bridge.pref_base = (value << 12) | (bridge.pref_base & 0xFFF)
        elif offset == 0x2C:
            bridge.pref_limit = (value << 12) | (bridge.pref_limit & 0xFFF)
        elif port in HOSTS and offset == 0x100:
            self.drive_owner_bits = value & 0xF
        elif port in HOSTS and offset == 0x104:
            if (value & 0x7) in ALPHA:
                self.alpha_code = value & 0x7
        elif port in HOSTS and 0x108 <= offset < 0x108 + 4 * PORTS:
            index = (offset - 0x108) // 4
            self.np_pool[index] = bits(value, 7, 0)
            self.cpl_pool[index] = bits(value, 15, 8)

    def count_drop(self, port):
        self.drops[port] = min(self.drops[port] + 1, DROP_COUNT_MAX)

    # ROUTING

    def route(self, port, beat, data_beat=None):
        """Outcome of a TLP whose header beat enters ingress port."""
        header = Header(beat)
        if port in HOSTS:
            return self._route_from_host(port, header, data_beat)
        return self._route_from_drive(port, header)

    def _route_from_host(self, host, header, data_beat):
        _, drives = self.virtual_switch(host)
        bridges = [self.bridges[d] for d in drives]

        if header.address_routed:
            for bridge in bridges:
                if bridge.claims_address(header.address):
                    return Outcome.forward(header, bridge.port)
            return self._unmatched(host, header)

        if header.type == TYPE_CFG0:
            if header.target_function != 0:
                return Outcome.unsupported(header, self.bridges[host], host)
            return self._configure(host, host, header, data_beat)

        if header.type == TYPE_CFG1:
            bus = header.target_bus
            if bus == self.bridges[host].secondary:
                # A drive bridge on the internal bus answers for itself, also with Unsupported Request.
                device = header.target_device
                if device not in drives:
                    return Outcome.unsupported(header, self.bridges[host], host)
                if header.target_function != 0:
                    return Outcome.unsupported(header, self.bridges[device], host)
                return self._configure(host, device, header, data_beat)
            for bridge in bridges:
                if bridge.claims_bus(bus):
                    beat = header.beat
                    if bus == bridge.secondary:
                        # Only device 0 sits on a drive's link.
                        if header.target_device != 0:
                            return Outcome.unsupported(header, bridge, host)
                        beat = with_dword(beat, 0, header.dw0 & ~(1 << 24))
                    return Outcome.forward(Header(beat), bridge.port, original=header)
            return self._unmatched(host, header)

        if header.id_routed:
            for bridge in bridges:
                if bridge.claims_bus(header.target_bus):
                    return Outcome.forward(header, bridge.port)
            return self._unmatched(host, header)

        return self._unmatched(host, header)

    def _route_from_drive(self, drive, header):
        host, drives = self.virtual_switch(drive)
        others = [self.bridges[d] for d in drives if d != drive]

        if header.is_config:
            return Outcome.unsupported(header, self.bridges[drive], drive)
        if header.address_routed:
            for bridge in others:
                if bridge.claims_address(header.address):
                    return Outcome.forward(header, bridge.port)
        elif header.id_routed:
            for bridge in others:
                if bridge.claims_bus(header.target_bus):
                    return Outcome.forward(header, bridge.port)
        return Outcome.forward(header, host)

    def _unmatched(self, port, header):
        if header.tlp_class == NONPOSTED:
            return Outcome.unsupported(header, self.bridges[port], port)
        self.count_drop(port)
        return Outcome.drop(header)

    def _configure(self, port, bridge_port, header, data_beat):
        bridge = self.bridges[bridge_port]
        if header.has_data:
            if data_beat is None:
                raise ValueError("configuration write without its data beat")
            # The write captures its bus and device numbers and is answered with them.
            bridge.bus_device = (header.target_bus << 5) | header.target_device
            self.write_register(bridge_port, header.register, byte_swap(dword(data_beat, 0)), header.first_be)
            return Outcome.completion(header, bridge.completer_id(), port, STATUS_SC, None)
        value = self.read_register(bridge_port, header.register)
        return Outcome.completion(header, bridge.completer_id(), port, STATUS_SC, value)


def byte_swap(value):
    """Payload DWs carry byte 0 in bits 31:24, and register byte 0 is bits 7:0."""
    return int.from_bytes(value.to_bytes(4, "big"), "little")


def unsupported_fields(request):
    """Byte count and lower address of an Unsupported Request completion (PCI Express Base
    Specification, 2.2.9 and 2.3.1.1): a read gets those of a Successful Completion, an AtomicOp its
    operand size, and any other request 4 and 0."""
    if request.is_read:
        last_be = request.first_be if request.length == 1 else request.last_be
        enabled = [byte for byte in range(4) if request.first_be >> byte & 1]
        first = enabled[0] if enabled else 0
        if request.length == 1 and not enabled:
            count = 1
        else:
            last = max([byte for byte in range(4) if last_be >> byte & 1], default=0)
            count = 4 * (request.length - 1) + last - first + 1
        lower = (request.address & 0x7C) | first
        return count % 4096, lower
    if request.type in (TYPE_FETCH_ADD, TYPE_SWAP):
        return 4 * request.length, 0
    if request.type == TYPE_CAS:
        return 2 * request.length, 0
    return 4, 0


# OUTCOMES

@dataclass
class Outcome:
    kind: str                  # forward, completion, drop
    egress: int = None
    beat: int = None
    data_beat: int = None
    release_class: int = None  # credits the ingress releases for the TLP
    release_hdr: int = 1
    release_data: int = 0
    header: Header = None      # the TLP as it leaves, for the order check
    original: Header = None    # the TLP as it entered

    @staticmethod
    def forward(header, egress, original=None):
        original = original or header
        return Outcome("forward", egress, header.beat, None, original.tlp_class, 1,
                       original.data_credits, header, original)

    @staticmethod
    def drop(header):
        return Outcome("drop", None, None, None, header.tlp_class, 1, header.data_credits, None, header)

    @staticmethod
    def unsupported(header, bridge, port):
        count, lower = unsupported_fields(header)
        kind = TYPE_CPL_LOCKED if header.type == TYPE_MEM_LOCKED and header.is_read else TYPE_CPL
        return Outcome.completion(header, bridge.completer_id(), port, STATUS_UR, None, count, lower, kind)

    @staticmethod
    def completion(request, completer, port, status, value, byte_count=4, lower_address=0, kind=TYPE_CPL):
        with_value = value is not None
        fmt = 0b010 if with_value else 0b000
        dw0 = (fmt << 29) | (kind << 24) | (request.t9 << 23) | (request.tc << 20) | (request.t8 << 19)
        dw0 |= (bits(request.attr, 2, 2) << 18) | (bits(request.attr, 1, 0) << 12)
        dw0 |= 1 if with_value else 0
        dw1 = (completer << 16) | (status << 13) | byte_count
        dw2 = (request.requester << 16) | (request.tag << 8) | lower_address
        beat = dw0 | (dw1 << 32) | (dw2 << 64)
        data_beat = byte_swap(value) if with_value else None
        return Outcome("completion", port, beat, data_beat, NONPOSTED, 1,
                       request.data_credits, Header(beat), request)
