SECTORS = 128
RINGS_DEFAULT = 16
RINGS_MIN = 12
RINGS_MAX = 16

A_BITS = 24
NU_BITS = 16
B_BITS = 12
RESULT_BITS = 32
NU_AIR = 0x8000

ID_VALUE = 0x46534501
SUBSTEP_CYCLES = 147

# REGISTER ADDRESSES
ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_CTRL = 0x0008
ADDR_SUBSTEPS = 0x000C
ADDR_SUBSTEP_CYCLES = 0x0010
ADDR_STEP_CYCLES = 0x0014
ADDR_NU_INIT = 0x0018
ADDR_SLOT_RINGS = 0x001C
ADDR_PSI_SHIFT = 0x0020
ADDR_TORQUE_SHIFT = 0x0024
ADDR_STEP_COUNT = 0x0028
WINDING_BASE = 0x0400
TILE_BASE = 0x2000
BCAST_BASE = 0x4000
MESH_BASE = 0x8000

CTRL_RUN = 1 << 0
CTRL_HOLD = 1 << 1
CTRL_INIT = 1 << 2

# TILE CONFIGURATION WORDS
CFG_TABLE = 0x00
CFG_IRON = 0x20
CFG_WNEG = 0x24
CFG_CANG = 0x28
CFG_COUT = 0x29
CFG_CIN = 0x2A
CFG_CBR = 0x2B
CFG_CBT = 0x2C
CFG_JSHIFT = 0x2D
CFG_KDT = 0x2E
CFG_AREA = 0x2F
CFG_FLAGS = 0x30
CFG_WORDS = 0x80

FLAG_GAP_OUTER = 1 << 0
FLAG_GAP_INNER = 1 << 1

OKAY = "OKAY"
ERROR = "ERROR"


class ModelError(Exception):
    pass


# ARITHMETIC

def round_sat(value, shift, bits, signed=True):
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    return min(max(quotient, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def two_term_constant(word):
    total = 0
    for term in (word & 0xFF, (word >> 8) & 0xFF):
        if term & 0x80:
            magnitude = 1 << (15 - (term & 0x0F))
            total += -magnitude if term & 0x40 else magnitude
    return total


def constant_term(shift, negate=False):
    return 0x80 | (0x40 if negate else 0) | (shift & 0x0F)


def constant_word(first, second=0):
    return first | (second << 8)


# CELL UPDATE

def face_fluxes(a_west, a_own, a_east, nu_west, nu_own, a_outer, a_inner, nu_outer, nu_inner):
    east = nu_own * (a_east - a_own)
    west = nu_west * (a_west - a_own)
    outer = nu_outer * (a_outer - a_own)
    inner = nu_inner * (a_inner - a_own)
    return east, west, outer, inner


def injected_current(current, negative, current_shift):
    signed_current = -current if negative else current
    return signed_current << (35 - current_shift)


def curl(fluxes, c_ang, c_out, c_in, injection):
    east, west, outer, inner = fluxes
    return c_ang * (east + west) + c_out * outer + c_in * inner + injection


def new_potential(a_own, curl_value, k_dt):
    shift = 30 + k_dt
    return round_sat((a_own << shift) + curl_value, shift, A_BITS)


def fields(a_west, a_east, a_outer, a_inner, c_br, c_bt):
    br = round_sat(c_br * (a_east - a_west), 26, B_BITS)
    bt = round_sat(c_bt * (a_outer - a_inner), 26, B_BITS)
    return br, bt


def lookup_segment(br, bt):
    b2 = br * br + bt * bt
    if b2 >= 1 << 21:
        return 31, 0xFFFF
    return (b2 >> 16) & 0x1F, b2 & 0xFFFF


def saturation_lookup(br, bt, table):
    segment, fraction = lookup_segment(br, bt)
    base, slope = table[segment]
    return round_sat((base << 16) + slope * fraction, 16, NU_BITS, signed=False)


def flux_term(a_new, negative, area):
    return -a_new * area if negative else a_new * area


def torque_term(a_west, a_own, a_east, a_outer):
    return (a_outer - a_own) * (a_east - a_west)


# AIR-GAP INTERPOLATION

def rotor_gap_outer(stator_gap, s, k, w):
    aligned = stator_gap[(s + k) % SECTORS]
    ahead = stator_gap[(s + k + 1) % SECTORS]
    return round_sat(aligned * 512 + w * (ahead - aligned), 9, A_BITS)


def stator_gap_inner(rotor_gap, x, k, w):
    aligned = rotor_gap[(x - k) % SECTORS]
    behind = rotor_gap[(x - k - 1) % SECTORS]
    return round_sat(aligned * 512 + w * (behind - aligned), 9, A_BITS)


# RESULTS

def result_word(psi, torque_sum, psi_shift, torque_shift):
    fields_out = [round_sat(psi[phase], psi_shift, RESULT_BITS) for phase in (1, 2, 3)]
    fields_out.append(round_sat(torque_sum, torque_shift, RESULT_BITS))
    word = 0
    for index, value in enumerate(fields_out):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    return word


def split_result(word):
    return [to_signed(word >> (32 * index), 32) for index in range(4)]


def current_word(angle, ia, ib, ic):
    return ((angle & 0xFFFF) << 48) | ((ic & 0xFFFF) << 32) | ((ib & 0xFFFF) << 16) | (ia & 0xFFFF)


# TILE CONFIGURATION

class TileConfig:

    def __init__(self):
        self.reset()

    def reset(self):
        # TABLE, IRON and WNEG have no reset value. They stay None until written,
        # and a step refuses to run on them.
        self.words = [0] * CFG_WORDS
        for address in range(CFG_TABLE, CFG_WNEG + 4):
            self.words[address] = None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < CFG_CANG:
            self.words[address] = data
        elif address <= CFG_CBT:
            self.words[address] = data & 0xFFFF
        elif address in (CFG_JSHIFT, CFG_KDT):
            self.words[address] = data & 0xF
        elif address == CFG_AREA:
            self.words[address] = data & 0x7FFFFF
        elif address == CFG_FLAGS:
            self.words[address] = data & 0x3

    def read(self, address):
        return self.words[address] if address <= CFG_FLAGS else 0

    def decode(self, ring):
        missing = [address for address, word in enumerate(self.words) if word is None]
        if missing:
            raise ModelError("tile %d: configuration words %s never written" % (ring, missing))
        words = self.words
        return {
            "table": [(word & 0xFFFF, to_signed(word >> 16, 16)) for word in words[CFG_TABLE:CFG_TABLE + 32]],
            "iron": [(words[CFG_IRON + (s >> 5)] >> (s & 31)) & 1 for s in range(SECTORS)],
            "wneg": [(words[CFG_WNEG + (s >> 5)] >> (s & 31)) & 1 for s in range(SECTORS)],
            "c_ang": two_term_constant(words[CFG_CANG]),
            "c_out": two_term_constant(words[CFG_COUT]),
            "c_in": two_term_constant(words[CFG_CIN]),
            "c_br": two_term_constant(words[CFG_CBR]),
            "c_bt": two_term_constant(words[CFG_CBT]),
            "current_shift": words[CFG_JSHIFT],
            "k_dt": words[CFG_KDT],
            "area": words[CFG_AREA],
            "gap_outer": words[CFG_FLAGS] & FLAG_GAP_OUTER,
            "gap_inner": words[CFG_FLAGS] & FLAG_GAP_INNER,
        }


# ENGINE

def rounding_tie(value, shift):
    return shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1)


class Stats:

    def __init__(self):
        self.events = {}
        self.ring_events = {}
        self.segments = set()
        self.max_abs_a = 0
        self.max_b2 = 0

    def count(self, name, ring=None):
        self.events[name] = self.events.get(name, 0) + 1
        if ring is not None:
            key = (ring, name)
            self.ring_events[key] = self.ring_events.get(key, 0) + 1

    def ring_count(self, ring, name):
        return self.ring_events.get((ring, name), 0)


class Engine:

    def __init__(self, rings=RINGS_DEFAULT):
        if not RINGS_MIN <= rings <= RINGS_MAX or rings % 2:
            raise ValueError("RINGS must be even and between 12 and 16")
        self.rings = rings
        self.stats = Stats()
        self.tiles = [TileConfig() for _ in range(rings)]
        self.reset_engine()

    # RESETS

    def reset_engine(self):
        self.ctrl = 0
        self.substeps = 6
        self.nu_init = NU_AIR
        self.slot_rings = 0
        self.psi_shift = 0
        self.torque_shift = 0
        self.step_count = 0
        self.substep_cycles = 0
        self.winding = [0] * SECTORS
        for tile in self.tiles:
            tile.reset()
        self.a = [[None] * SECTORS for _ in range(self.rings)]
        self.nu = [[None] * SECTORS for _ in range(self.rings)]
        self.br = [[None] * SECTORS for _ in range(self.rings)]
        self.bt = [[None] * SECTORS for _ in range(self.rings)]

    def init_mesh(self):
        for ring in range(self.rings):
            self.a[ring] = [0] * SECTORS
            self.nu[ring] = [self.nu_init] * SECTORS
            self.br[ring] = [0] * SECTORS
            self.bt[ring] = [0] * SECTORS

    # REGISTER PORT

    def write(self, address, data):
        data &= 0xFFFFFFFF
        # Unaligned addresses and tiles at or above RINGS are refused like the
        # mesh window's rings, since the map leaves them open.
        if address & 3:
            return ERROR
        if address >= MESH_BASE:
            return self._mesh_write(address, data)
        if address >= BCAST_BASE + 4 * CFG_WORDS:
            return ERROR
        if address >= BCAST_BASE:
            for tile in self.tiles:
                tile.write((address - BCAST_BASE) >> 2, data)
            return OKAY
        if address >= TILE_BASE:
            ring = (address - TILE_BASE) >> 9
            if ring >= self.rings:
                return ERROR
            self.tiles[ring].write(((address - TILE_BASE) >> 2) & 0x7F, data)
            return OKAY
        if address >= WINDING_BASE + 4 * SECTORS:
            return ERROR
        if address >= WINDING_BASE:
            self.winding[(address - WINDING_BASE) >> 2] = data & 3
            return OKAY
        if address == ADDR_CTRL:
            self.ctrl = data & (CTRL_RUN | CTRL_HOLD)
            if data & CTRL_INIT:
                self.init_mesh()
        elif address == ADDR_SUBSTEPS:
            # The whole data word is checked, so 0x12 is refused although bits 2:0 hold 2.
            if not 1 <= data <= 6:
                return ERROR
            self.substeps = data
        elif address == ADDR_NU_INIT:
            self.nu_init = data & 0xFFFF
        elif address == ADDR_SLOT_RINGS:
            self.slot_rings = data & 0xFFFF
        elif address == ADDR_PSI_SHIFT:
            self.psi_shift = data & 0x3F
        elif address == ADDR_TORQUE_SHIFT:
            self.torque_shift = data & 0x3F
        elif address > ADDR_STEP_COUNT:
            return ERROR
        return OKAY

    def read(self, address):
        if address & 3:
            return ERROR, 0
        if address >= MESH_BASE:
            return self._mesh_read(address)
        if address >= BCAST_BASE:
            return ERROR, 0
        if address >= TILE_BASE:
            ring = (address - TILE_BASE) >> 9
            if ring >= self.rings:
                return ERROR, 0
            return OKAY, self.tiles[ring].read(((address - TILE_BASE) >> 2) & 0x7F)
        if address >= WINDING_BASE + 4 * SECTORS:
            return ERROR, 0
        if address >= WINDING_BASE:
            return OKAY, self.winding[(address - WINDING_BASE) >> 2]
        registers = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: 0x1 | (0x4 if self.ctrl & CTRL_HOLD else 0),
            ADDR_CTRL: self.ctrl,
            ADDR_SUBSTEPS: self.substeps,
            ADDR_SUBSTEP_CYCLES: self.substep_cycles,
            ADDR_STEP_CYCLES: None,
            ADDR_NU_INIT: self.nu_init,
            ADDR_SLOT_RINGS: self.slot_rings,
            ADDR_PSI_SHIFT: self.psi_shift,
            ADDR_TORQUE_SHIFT: self.torque_shift,
            ADDR_STEP_COUNT: self.step_count,
        }
        if address not in registers:
            return ERROR, 0
        return OKAY, registers[address]

    # MESH WINDOW

    def _mesh_cell(self, address):
        offset = (address - MESH_BASE) >> 2
        return offset >> 9, (offset >> 2) & 0x7F, offset & 3

    def _mesh_write(self, address, data):
        ring, sector, field = self._mesh_cell(address)
        if ring >= self.rings:
            return ERROR
        if field == 0:
            self.a[ring][sector] = to_signed(data, A_BITS)
        elif field == 1:
            self.nu[ring][sector] = data & 0xFFFF
        elif field == 2:
            self.br[ring][sector] = to_signed(data, B_BITS)
            self.bt[ring][sector] = to_signed(data >> 16, B_BITS)
        return OKAY

    def _mesh_read(self, address):
        ring, sector, field = self._mesh_cell(address)
        if ring >= self.rings:
            return ERROR, 0
        if field == 0:
            value = self.a[ring][sector]
            return OKAY, None if value is None else value & 0xFFFFFFFF
        if field == 1:
            return OKAY, self.nu[ring][sector]
        if field == 2:
            br = self.br[ring][sector]
            bt = self.bt[ring][sector]
            if br is None or bt is None:
                return OKAY, None
            return OKAY, (br & 0xFFFF) | ((bt & 0xFFFF) << 16)
        return OKAY, 0

    def cell_word(self, ring, sector):
        parts = (self.a[ring][sector], self.nu[ring][sector], self.br[ring][sector], self.bt[ring][sector])
        if None in parts:
            return None
        a, nu, br, bt = parts
        return (a & 0xFFFFFF) | (nu << 24) | ((br & 0xFFF) << 40) | ((bt & 0xFFF) << 52)

    def mesh_words(self):
        return [self.cell_word(ring, sector) for ring in range(self.rings) for sector in range(SECTORS)]

    # SUBSTEP

    def radial_neighbours(self, ring, s, k, w, config):
        rotor_gap = self.rings // 2 - 1
        stator_gap = self.rings // 2
        a = self.a
        if ring == self.rings - 1:
            a_outer = 0
        elif ring == rotor_gap:
            a_outer = rotor_gap_outer(a[stator_gap], s, k, w)
        else:
            a_outer = a[ring + 1][s]
        if ring == 0:
            a_inner = 0
            nu_inner = self.nu[0][s]
        elif ring == stator_gap:
            # The top delivers air as the stator gap ring's inner nu, so the gap
            # face stays air even where gap_inner is clear.
            a_inner = stator_gap_inner(a[rotor_gap], s, k, w)
            nu_inner = NU_AIR
        else:
            a_inner = a[ring - 1][s]
            nu_inner = self.nu[ring - 1][s]
        if config["gap_inner"]:
            nu_inner = NU_AIR
        return a_outer, a_inner, nu_inner

    def phase_current(self, ring, s, currents):
        phase = self.winding[s]
        if phase == 0 or not (self.slot_rings >> ring) & 1:
            return 0
        return currents[phase - 1]

    def update_ring(self, ring, k, w, currents, config):
        a = self.a[ring]
        nu = self.nu[ring]
        cells = []
        for s in range(SECTORS):
            west = (s - 1) % SECTORS
            east = (s + 1) % SECTORS
            a_outer, a_inner, nu_inner = self.radial_neighbours(ring, s, k, w, config)
            nu_outer = NU_AIR if config["gap_outer"] else nu[s]
            negative = config["wneg"][s]
            current = self.phase_current(ring, s, currents)

            fluxes = face_fluxes(a[west], a[s], a[east], nu[west], nu[s], a_outer, a_inner, nu_outer, nu_inner)
            injection = injected_current(current, negative, config["current_shift"])
            curl_value = curl(fluxes, config["c_ang"], config["c_out"], config["c_in"], injection)
            a_new = new_potential(a[s], curl_value, config["k_dt"])

            br, bt = fields(a[west], a[east], a_outer, a_inner, config["c_br"], config["c_bt"])
            if config["iron"][s]:
                nu_new = saturation_lookup(br, bt, config["table"])
            else:
                nu_new = nu[s]

            flux = flux_term(a_new, negative, config["area"])
            torque = torque_term(a[west], a[s], a[east], a_outer)

            self.tally(ring, a_new, br, bt, config["iron"][s], current, negative)
            self.tally_roundings(ring, (a[s] << (30 + config["k_dt"])) + curl_value, 30 + config["k_dt"],
                                 br, bt, config["iron"][s], config["table"])
            cells.append((a_new, nu_new, br, bt, flux, torque))
        return cells

    def tally(self, ring, a_new, br, bt, iron, current, negative):
        stats = self.stats
        if iron:
            stats.segments.add(lookup_segment(br, bt)[0])
            if br * br + bt * bt >= 1 << 21:
                stats.count("b_clamp", ring)
            if br == bt == -2048:
                stats.count("b_corner")
        if current:
            stats.count("inject_negative" if negative else "inject_positive", ring)
        for name, value, bits in (("a", a_new, A_BITS), ("br", br, B_BITS), ("bt", bt, B_BITS)):
            if value == (1 << (bits - 1)) - 1:
                stats.count(name + "_high")
            elif value == -(1 << (bits - 1)):
                stats.count(name + "_low")
        stats.max_abs_a = max(stats.max_abs_a, abs(a_new))
        stats.max_b2 = max(stats.max_b2, br * br + bt * bt)

    # Ties of the single rounding, and the sign of the B-H slope used
    def tally_roundings(self, ring, exact_a, shift_a, br, bt, iron, table):
        stats = self.stats
        if rounding_tie(exact_a, shift_a):
            stats.count("a_tie", ring)
        if iron:
            segment, fraction = lookup_segment(br, bt)
            base, slope = table[segment]
            if slope:
                stats.count("slope_negative" if slope < 0 else "slope_positive", ring)
            if rounding_tie((base << 16) + slope * fraction, 16):
                stats.count("nu_tie", ring)

    def substep(self, k, w, currents):
        configs = [tile.decode(ring) for ring, tile in enumerate(self.tiles)]
        for plane in (self.a, self.nu):
            for ring in range(self.rings):
                if None in plane[ring]:
                    raise ModelError("ring %d: mesh used before INIT" % ring)
        updated = [self.update_ring(ring, k, w, currents, configs[ring]) for ring in range(self.rings)]

        psi = {1: 0, 2: 0, 3: 0}
        torque_sum = 0
        rotor_gap = self.rings // 2 - 1
        for ring, cells in enumerate(updated):
            slot = (self.slot_rings >> ring) & 1
            for s, (a_new, nu_new, br, bt, flux, torque) in enumerate(cells):
                self.a[ring][s] = a_new
                self.nu[ring][s] = nu_new
                self.br[ring][s] = br
                self.bt[ring][s] = bt
                if slot and self.winding[s]:
                    psi[self.winding[s]] += flux
                if ring == rotor_gap:
                    torque_sum += torque
        self.substep_cycles = SUBSTEP_CYCLES
        return psi, torque_sum

    # STEP

    def step(self, word):
        angle = (word >> 48) & 0xFFFF
        currents = [to_signed(word >> (16 * phase), 16) for phase in range(3)]
        k = angle >> 9
        w = angle & 0x1FF
        for _ in range(self.substeps):
            psi, torque_sum = self.substep(k, w, currents)
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF
        return result_word(psi, torque_sum, self.psi_shift, self.torque_shift)
