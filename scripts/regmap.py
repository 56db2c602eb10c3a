#!/usr/bin/env python3

import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from typing import Optional

import yaml

DESCRIPTION = "regs/vpkt_regs.yaml"
COMMAND = "python3 scripts/regmap.py"
ACCESS_TYPES = ("rw", "ro", "w1c", "wo-pulse")
NAME_RE = re.compile(r"^[A-Z][A-Z0-9_]*$")
FIELD_RE = re.compile(r"^[a-z][a-z0-9_]*$")


class RegmapError(Exception):
    pass


# MODEL

@dataclass
class Field:
    name: str
    msb: int
    lsb: int
    reset: int = 0
    const: Optional[int] = None
    description: str = ""
    access: Optional[str] = None            # a w1c flag in a read-only register

    @property
    def width(self):
        return self.msb - self.lsb + 1

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.lsb


@dataclass
class Register:
    name: str
    address: int
    domain: str
    access: str
    fields: list
    description: str = ""
    strobe: bool = False
    launch: bool = False
    latch: list = field(default_factory=list)
    guard: Optional[str] = None
    reset_source: Optional[str] = None      # decoder input that resets it in place of rst

    @property
    def reset(self):
        value = 0
        for f in self.fields:
            value |= ((f.const if f.const is not None else f.reset) << f.lsb)
        return value


@dataclass
class Array:
    name: str
    domain: str
    base: int
    count: int
    stride: int
    port: str
    registers: list
    description: str = ""
    guard: Optional[str] = None

    @property
    def end(self):
        return self.base + self.count * self.stride


@dataclass
class Table:
    name: str
    base: int
    size: int
    domains: list
    port: str
    entry_words: int
    entry: list
    wide: list
    description: str = ""
    refuse_busy: bool = False
    guard: Optional[str] = None
    entries: Optional[int] = None

    @property
    def addr_bits(self):
        return self.size.bit_length() - 1

    @property
    def count(self):
        return self.entries if self.entries is not None else self.size // self.entry_words

    @property
    def used_words(self):
        return self.count * self.entry_words


@dataclass
class Domain:
    name: str
    clock: str
    host: bool
    description: str
    module: str


@dataclass
class Regmap:
    name: str
    address_bits: int
    data_bits: int
    busy_input: Optional[str]
    domains: list
    registers: list
    arrays: list
    tables: list

    def domain(self, name):
        for d in self.domains:
            if d.name == name:
                return d
        return None

    @property
    def host(self):
        return [d for d in self.domains if d.host][0]


# LOADING AND CHECKS

def _int(value, where):
    if isinstance(value, bool) or not isinstance(value, int):
        raise RegmapError(f"{where}: expected an integer, got {value!r}")
    return value


def _keys(node, allowed, where):
    if not isinstance(node, dict):
        raise RegmapError(f"{where}: expected a mapping")
    unknown = sorted(set(node) - set(allowed))
    if unknown:
        raise RegmapError(f"{where}: unknown key(s) {', '.join(unknown)}")


def _bits(text, where, data_bits):
    text = str(text)
    m = re.fullmatch(r"\s*(\d+)\s*(?::\s*(\d+)\s*)?", text)
    if not m:
        raise RegmapError(f"{where}: bits {text!r} is not 'msb:lsb' or 'bit'")
    msb = int(m.group(1))
    lsb = int(m.group(2)) if m.group(2) is not None else msb
    if lsb > msb:
        raise RegmapError(f"{where}: bits {text} has lsb above msb")
    if msb >= data_bits:
        raise RegmapError(f"{where}: bits {text} out of range, the word has bits {data_bits - 1} to 0")
    return msb, lsb


def _fields(node_list, where, access, data_bits, default_value=True):
    if node_list is None:
        if not default_value:
            raise RegmapError(f"{where}: no fields")
        node_list = [{"name": "value", "bits": f"{data_bits - 1}:0"}]
    if not isinstance(node_list, list) or not node_list:
        raise RegmapError(f"{where}: fields must be a non-empty list")
    fields = []
    used = 0
    for node in node_list:
        _keys(node, ("name", "bits", "reset", "const", "description", "access"), f"{where}: field")
        name = node.get("name")
        if not isinstance(name, str) or not FIELD_RE.match(name):
            raise RegmapError(f"{where}: field name {name!r} must be lower case letters, digits and _")
        fw = f"{where}.{name}"
        if "bits" not in node:
            raise RegmapError(f"{fw}: no bits")
        msb, lsb = _bits(node["bits"], fw, data_bits)
        f = Field(name, msb, lsb, description=str(node.get("description", "")))
        if "access" in node:
            if node["access"] != "w1c" or access != "ro":
                raise RegmapError(f"{fw}: a field may only be w1c, in a register of access ro")
            f.access = "w1c"
        if any(g.name == name for g in fields):
            raise RegmapError(f"{fw}: field defined twice")
        if used & f.mask:
            other = [g.name for g in fields if g.mask & f.mask][0]
            raise RegmapError(f"{fw}: bits {msb}:{lsb} overlap field {other}")
        used |= f.mask
        if "reset" in node:
            f.reset = _int(node["reset"], f"{fw}: reset")
            if access not in ("rw", None):
                raise RegmapError(f"{fw}: a reset value needs access rw, not {access}")
        if "const" in node:
            f.const = _int(node["const"], f"{fw}: const")
            if access not in ("ro",):
                raise RegmapError(f"{fw}: a constant needs access ro, not {access}")
        for label, value in (("reset", f.reset), ("const", f.const)):
            if value is not None and not 0 <= value < (1 << f.width):
                raise RegmapError(f"{fw}: {label} value {value:#x} does not fit in {f.width} bits")
        fields.append(f)
    return fields


def _register(node, where, data_bits, in_array=False):
    allowed = ("name", "address", "offset", "domain", "access", "fields", "description",
               "strobe", "launch", "latch", "guard", "reset_source")
    _keys(node, allowed, where)
    name = node.get("name")
    if not isinstance(name, str) or not NAME_RE.match(name):
        raise RegmapError(f"{where}: register name {name!r} must be upper case letters, digits and _")
    where = f"{where} {name}"
    access = node.get("access")
    if access not in ACCESS_TYPES:
        raise RegmapError(f"{where}: access {access!r} is not one of {', '.join(ACCESS_TYPES)}")
    if in_array and access != "ro":
        raise RegmapError(f"{where}: array registers are read only")
    key = "offset" if in_array else "address"
    if key not in node:
        raise RegmapError(f"{where}: no {key}")
    address = _int(node[key], f"{where}: {key}")
    reg = Register(name, address, node.get("domain", ""), access,
                   _fields(node.get("fields"), where, access, data_bits),
                   description=str(node.get("description", "")),
                   strobe=bool(node.get("strobe", False)),
                   launch=bool(node.get("launch", False)),
                   latch=list(node.get("latch", []) or []),
                   guard=node.get("guard"),
                   reset_source=node.get("reset_source"))
    if reg.reset_source is not None:
        if not isinstance(reg.reset_source, str) or not FIELD_RE.match(reg.reset_source):
            raise RegmapError(f"{where}: reset_source {reg.reset_source!r} must be a lower case port name")
        if reg.reset_source == "rst":
            raise RegmapError(f"{where}: reset_source rst is the decoder's own reset, leave the key out")
        if not any((f.access or access) in ("rw", "w1c") for f in reg.fields):
            raise RegmapError(f"{where}: reset_source needs a field that the decoder stores (rw or w1c), "
                              f"not access {access}")
    if reg.strobe and access != "rw":
        raise RegmapError(f"{where}: strobe needs access rw")
    if reg.launch and access != "rw":
        raise RegmapError(f"{where}: launch needs access rw")
    if reg.latch and access != "ro":
        raise RegmapError(f"{where}: latch needs access ro")
    return reg


def load(path):
    try:
        with open(path) as handle:
            node = yaml.safe_load(handle)
    except OSError as exc:
        raise RegmapError(f"{path}: {exc.strerror}")
    except yaml.YAMLError as exc:
        raise RegmapError(f"{path}: not valid YAML: {exc}")
    return build(node)


def build(node):
    _keys(node, ("map", "address_bits", "data_bits", "busy_input", "domains",
                 "registers", "arrays", "tables"), "description")
    address_bits = _int(node.get("address_bits", 16), "address_bits")
    data_bits = _int(node.get("data_bits", 32), "data_bits")
    if data_bits != 32:
        raise RegmapError("data_bits: only 32-bit words are supported")

    domains = []
    for d in node.get("domains") or []:
        _keys(d, ("name", "clock", "host", "description"), "domain")
        name = d.get("name")
        if not isinstance(name, str) or not FIELD_RE.match(name):
            raise RegmapError(f"domain name {name!r} must be lower case")
        if any(x.name == name for x in domains):
            raise RegmapError(f"domain {name} defined twice")
        domains.append(Domain(name, str(d.get("clock", "")), bool(d.get("host", False)),
                              str(d.get("description", "")), f"{node.get('map', 'regs')}_regs_{name}"))
    if sum(d.host for d in domains) != 1:
        raise RegmapError("exactly one domain must be the host domain (host: true)")
    names = {d.name for d in domains}

    registers = [_register(r, "register", data_bits) for r in node.get("registers") or []]
    for r in registers:
        if r.domain not in names:
            raise RegmapError(f"register {r.name}: domain {r.domain!r} is not defined")

    arrays = []
    for a in node.get("arrays") or []:
        _keys(a, ("name", "domain", "base", "count", "stride", "port", "registers",
                  "description", "guard"), "array")
        name = a.get("name")
        if not isinstance(name, str) or not NAME_RE.match(name):
            raise RegmapError(f"array name {name!r} must be upper case")
        where = f"array {name}"
        arr = Array(name, a.get("domain", ""), _int(a.get("base"), f"{where}: base"),
                    _int(a.get("count"), f"{where}: count"), _int(a.get("stride"), f"{where}: stride"),
                    str(a.get("port", "")),
                    [_register(r, f"{where}: register", data_bits, in_array=True)
                     for r in a.get("registers") or []],
                    str(a.get("description", "")), a.get("guard"))
        if arr.domain not in names:
            raise RegmapError(f"{where}: domain {arr.domain!r} is not defined")
        if arr.stride <= 0 or arr.stride & (arr.stride - 1):
            raise RegmapError(f"{where}: stride {arr.stride} is not a power of two")
        if arr.base % arr.stride:
            raise RegmapError(f"{where}: base {arr.base:#06x} is not a multiple of the stride")
        if arr.count <= 0:
            raise RegmapError(f"{where}: count must be positive")
        if not FIELD_RE.match(arr.port):
            raise RegmapError(f"{where}: port {arr.port!r} must be lower case")
        offsets = set()
        for r in arr.registers:
            r.domain = arr.domain
            if not 0 <= r.address < arr.stride:
                raise RegmapError(f"{where}: register {r.name} offset {r.address} is outside the stride {arr.stride}")
            if r.address in offsets:
                raise RegmapError(f"{where}: register {r.name} offset {r.address} is used twice")
            offsets.add(r.address)
        arrays.append(arr)

    tables = []
    for t in node.get("tables") or []:
        _keys(t, ("name", "base", "size", "entries", "domains", "port", "refuse_busy", "guard",
                  "entry_words", "entry", "wide", "description"), "table")
        name = t.get("name")
        if not isinstance(name, str) or not NAME_RE.match(name):
            raise RegmapError(f"table name {name!r} must be upper case")
        where = f"table {name}"
        entry = []
        for word in t.get("entry") or []:
            _keys(word, ("name", "offset", "fields"), f"{where}: entry word")
            wname = word.get("name")
            if not isinstance(wname, str) or not NAME_RE.match(wname):
                raise RegmapError(f"{where}: entry word name {wname!r} must be upper case")
            entry.append(Register(wname, _int(word.get("offset"), f"{where}.{wname}: offset"), "", "rw",
                                  _fields(word.get("fields"), f"{where}.{wname}", None, data_bits,
                                          default_value=False)))
        tab = Table(name, _int(t.get("base"), f"{where}: base"), _int(t.get("size"), f"{where}: size"),
                    list(t.get("domains") or []), str(t.get("port", "")),
                    _int(t.get("entry_words", 1), f"{where}: entry_words"), entry,
                    list(t.get("wide") or []), str(t.get("description", "")),
                    bool(t.get("refuse_busy", False)), t.get("guard"),
                    None if t.get("entries") is None else _int(t.get("entries"), f"{where}: entries"))
        if tab.size <= 0 or tab.size & (tab.size - 1):
            raise RegmapError(f"{where}: size {tab.size:#x} is not a power of two")
        if tab.base % tab.size:
            raise RegmapError(f"{where}: base {tab.base:#06x} is not aligned to its size {tab.size:#x}")
        if tab.entry_words <= 0 or tab.entry_words & (tab.entry_words - 1) or tab.size % tab.entry_words:
            raise RegmapError(f"{where}: entry_words {tab.entry_words} does not divide the size")
        if tab.entries is not None and not 0 < tab.entries <= tab.size // tab.entry_words:
            raise RegmapError(f"{where}: entries {tab.entries} must be 1 to {tab.size // tab.entry_words}")
        if not tab.domains or any(d not in names for d in tab.domains):
            raise RegmapError(f"{where}: domains {tab.domains} must name defined domains")
        if not FIELD_RE.match(tab.port):
            raise RegmapError(f"{where}: port {tab.port!r} must be lower case")
        field_names = set()
        seen = set()
        for word in entry:
            if not 0 <= word.address < tab.entry_words:
                raise RegmapError(f"{where}: entry word {word.name} offset {word.address} is outside the entry")
            if word.address in seen:
                raise RegmapError(f"{where}: entry offset {word.address} is used twice")
            seen.add(word.address)
            for f in word.fields:
                if f.name in field_names:
                    raise RegmapError(f"{where}: entry field {f.name} defined twice")
                field_names.add(f.name)
        for w in tab.wide:
            parts = w.get("parts") if isinstance(w, dict) else None
            if not parts or any(p not in field_names for p in parts):
                raise RegmapError(f"{where}: wide value {w!r} must name entry fields")
        tables.append(tab)

    busy_input = node.get("busy_input")
    rm = Regmap(str(node.get("map", "regs")), address_bits, data_bits, busy_input,
                domains, registers, arrays, tables)
    check(rm)
    return rm


def check(rm):
    limit = 1 << rm.address_bits
    spans = []
    for r in rm.registers:
        spans.append((r.address, r.address + 1, f"register {r.name}"))
    for a in rm.arrays:
        spans.append((a.base, a.end, f"array {a.name}"))
    for t in rm.tables:
        spans.append((t.base, t.base + t.size, f"table {t.name}"))
    for start, end, what in spans:
        if start < 0 or end > limit:
            raise RegmapError(f"{what}: address {start:#06x} is outside the {rm.address_bits}-bit map")
    spans.sort()
    for (s0, e0, w0), (s1, e1, w1) in zip(spans, spans[1:]):
        if s1 < e0:
            raise RegmapError(f"{w1} at {s1:#06x} overlaps {w0} at {s0:#06x}")

    names = {}
    for what, name in ([("register", r.name) for r in rm.registers]
                       + [("array", a.name) for a in rm.arrays]
                       + [("table", t.name) for t in rm.tables]):
        if name in names:
            raise RegmapError(f"{what} {name} has the same name as {names[name]} {name}")
        names[name] = what

    by_name = {r.name: r for r in rm.registers}
    latched = {}
    for r in rm.registers:
        for target in r.latch:
            t = by_name.get(target)
            if t is None:
                raise RegmapError(f"register {r.name}: latch names {target}, which is not a register")
            if t.domain != r.domain or t.access != "ro" or t is r:
                raise RegmapError(f"register {r.name}: latch target {target} must be another ro register of domain {r.domain}")
            if target in latched:
                raise RegmapError(f"register {target} is latched by both {latched[target]} and {r.name}")
            latched[target] = r.name
        if r.launch and r.domain == rm.host.name:
            raise RegmapError(f"register {r.name}: launch is only for registers behind a bridge")
    for a in rm.arrays:
        offsets = {x.name for x in a.registers}
        for x in a.registers:
            for target in x.latch:
                if target not in offsets:
                    raise RegmapError(f"array {a.name}: register {x.name} latches unknown {target}")
    for t in rm.tables:
        far = [d for d in t.domains if d != rm.host.name]
        if len(far) > 1:
            raise RegmapError(f"table {t.name}: at most one domain besides the host")
        if t.refuse_busy and not rm.busy_input:
            raise RegmapError(f"table {t.name}: refuse_busy needs busy_input")

    ports = {}
    for d in rm.domains:
        used = set()
        for name in ("clk", "rst", "req", "we", "addr", "wdata", "ack", "rdata", "err"):
            used.add(name)
        for p in decoder_ports(rm, d):
            if p[1] in used:
                raise RegmapError(f"domain {d.name}: port name {p[1]} is used twice")
            used.add(p[1])
        ports[d.name] = used


# NAMES

def field_access(reg, fld):
    return fld.access or reg.access


def port_name(reg, fld):
    if fld.name == "value":
        return reg.name.lower()
    return f"{reg.name.lower()}_{fld.name}"


def far_domains(rm):
    return [d for d in rm.domains if not d.host]


def items_of(rm, domain):
    regs = [r for r in rm.registers if r.domain == domain.name]
    arrays = [a for a in rm.arrays if a.domain == domain.name]
    tables = [t for t in rm.tables if domain.name in t.domains]
    return regs, arrays, tables


def ext_ports(arrays):
    ports = []
    for a in arrays:
        if a.port not in ports:
            ports.append(a.port)
    return ports


def guards_of(rm, domain):
    regs, arrays, tables = items_of(rm, domain)
    tables = [t for t in tables if domain.host or len(t.domains) == 1]
    found = []
    for item in regs + arrays + tables:
        if item.guard and item.guard not in found:
            found.append(item.guard)
    return found


def reset_sources_of(rm, domain):
    regs, _, _ = items_of(rm, domain)
    found = []
    for r in regs:
        if r.reset_source and r.reset_source not in found:
            found.append(r.reset_source)
    return found


def decoder_ports(rm, domain):
    """(direction, name, width) of every port besides the bus itself."""
    ports = []
    regs, arrays, tables = items_of(rm, domain)
    ports += [("output", "flag_bad_address", 1), ("output", "flag_in_reset", 1)]
    if domain.host and rm.busy_input:
        ports += [("output", "flag_busy", 1), ("input", rm.busy_input, 1)]
    for g in guards_of(rm, domain):
        ports.append(("input", g, 1))
    for source in reset_sources_of(rm, domain):
        ports.append(("input", source, 1))
    if domain.host:
        for d in far_domains(rm):
            ports += bus_ports(d.name)
    for p in ext_ports(arrays):
        ports += bus_ports(p)
    for t in tables:
        ports += [("output", f"{t.port}_we", 1), ("output", f"{t.port}_addr", t.addr_bits),
                  ("output", f"{t.port}_wdata", 32)]
    for r in regs:
        for f in r.fields:
            name = port_name(r, f)
            access = field_access(r, f)
            if access == "ro" and f.const is None:
                ports.append(("input", name, f.width))
            elif access == "rw":
                ports.append(("output", name, f.width))
            elif access == "w1c":
                ports += [("output", name, f.width), ("input", f"{name}_set", f.width)]
            elif access == "wo-pulse":
                ports.append(("output", name, f.width))
        if r.strobe or r.access == "wo-pulse":
            ports.append(("output", f"{r.name.lower()}_wr", 1))
    if domain.host:
        for r in rm.registers:
            if r.launch:
                ports += [("output", f"{r.name.lower()}_launch", 1), ("output", f"{r.name.lower()}_fail", 1)]
    return ports


def bus_ports(prefix):
    return [("output", f"{prefix}_req", 1), ("output", f"{prefix}_we", 1),
            ("output", f"{prefix}_addr", 16), ("output", f"{prefix}_wdata", 32),
            ("input", f"{prefix}_ack", 1), ("input", f"{prefix}_rdata", 32),
            ("input", f"{prefix}_err", 1)]


def header_line(comment):
    return f"{comment} Generated by `{COMMAND}` from {DESCRIPTION}. Do not edit."


# VERILOG

def _hex16(value):
    return f"16'h{value:04X}"


def _concat(parts):
    """parts: list of (msb, lsb, expr) inside a 32-bit word."""
    out = []
    pos = 31
    for msb, lsb, expr in sorted(parts, key=lambda p: -p[0]):
        if pos > msb:
            out.append(f"{pos - msb}'d0")
        out.append(expr)
        pos = lsb - 1
    if pos >= 0:
        out.append(f"{pos + 1}'d0")
    return "{" + ", ".join(out) + "}" if len(out) > 1 else out[0]


def _any(terms):
    return " || ".join(terms) if terms else "1'b0"


def _width(w):
    return f"[{w - 1}:0] " if w > 1 else ""


def _emit_one_stage(emit, matches, kept_bits):
    emit("    // REQUEST AND ADDRESS DECODE")
    emit("    // The request and its decoded address are registered, and the access is")
    emit("    // answered from the registered copy one cycle later.")
    emit("    reg req_q;")
    emit("    reg we_q;")
    if kept_bits:
        emit(f"    reg {_width(kept_bits)}addr_q;")
    emit("    reg [31:0] wdata_q;")
    for name, _ in matches:
        emit(f"    reg {name};")
    emit("")
    emit("    always @(posedge clk or posedge rst) begin")
    emit("        if (rst) begin")
    emit("            req_q <= 1'b0;")
    emit("            we_q <= 1'b0;")
    if kept_bits:
        emit(f"            addr_q <= {kept_bits}'d0;")
    emit("            wdata_q <= 32'd0;")
    for name, _ in matches:
        emit(f"            {name} <= 1'b0;")
    emit("        end else begin")
    emit("            req_q <= req;")
    emit("            we_q <= we;")
    if kept_bits:
        emit("            addr_q <= addr;" if kept_bits == 16 else f"            addr_q <= addr[{kept_bits - 1}:0];")
    emit("            wdata_q <= wdata;")
    for name, expr in matches:
        emit(f"            {name} <= {expr};")
    emit("        end")
    emit("    end")
    emit("")


def _host_stages(rm, domain, match_of, far_exprs, local_hits, bus_members, known_terms, guards, busy_tables,
                 mirrored):
    """The host decoder's two stages. The first is (name, expression of addr and we) for a hit of
    every register, array, table and table write, and the second is (name, first-stage hits
    that it ORs) for a copy of each of those hits and for the decodes that combine them."""
    regs, arrays, _ = items_of(rm, domain)
    writes = [t for t in rm.tables if t in mirrored or f"hit_{t.name.lower()}" in busy_tables]
    first = [(f"hit_{r.name.lower()}", match_of[f"hit_{r.name.lower()}"]) for r in regs]
    first += [(f"hit_{r.name.lower()}", far_exprs[f"hit_{r.name.lower()}"])
              for r in rm.registers if r.domain != domain.name]
    first += [(f"hit_{a.name.lower()}", match_of[f"hit_{a.name.lower()}"]) for a in arrays]
    first += [(f"hit_{t.name.lower()}", match_of[f"hit_{t.name.lower()}"]) for t in rm.tables]
    first += [(f"hit_{t.name.lower()}_write", f"we && ({match_of[f'hit_{t.name.lower()}']})") for t in writes]

    def hits_of(terms):
        found = []
        for term in terms:
            written = re.fullmatch(r"\((hit_\w+) && we\)", term)
            if term == "hit_local":
                members = local_hits
            elif term in bus_members:
                members = bus_members[term]
            elif written:
                members = [f"{written.group(1)}_write"]
            else:
                members = [term]
            found += [h for h in members if h not in found]
        return found

    second = [(name, [name]) for name, _ in first]
    if local_hits:
        second.append(("hit_local", local_hits))
    second += [(name, members) for name, members in bus_members.items()]
    if hits_of(known_terms):
        second.append(("hit_known", hits_of(known_terms)))
    for guard, members in guards.items():
        second.append((f"hit_guard_{guard}", members))
    if busy_tables:
        second.append(("hit_busy_write", [f"{h}_write" for h in busy_tables]))
    return first, second


def _two_stage_decode(first, second, kept_bits, body):
    """Lines of the host decoder's two decode stages, without the hits that the body does not
    use, in either stage."""
    second = [(name, hits) for name, hits in second if re.search(rf"\b{name}\b", body)]
    used = {h for _, hits in second for h in hits}
    first = [(name, expr) for name, expr in first if name in used]
    request = [("req", 1), ("we", 1)] + ([("addr", kept_bits)] if kept_bits else []) + [("wdata", 32)]
    addr_in = "addr" if kept_bits in (0, 16) else f"addr[{kept_bits - 1}:0]"

    def source(name):
        return addr_in if name == "addr" else name

    lines = []
    emit = lines.append
    emit("    // REQUEST AND ADDRESS DECODE, FIRST STAGE")
    emit("    // The decode takes two registered stages, and the access is taken from the")
    emit("    // second copy of the request, two cycles after req.")
    for name, width in request:
        emit(f"    reg {_width(width)}s1_{name};")
    for name, _ in first:
        emit(f"    reg s1_{name};")
    emit("")
    emit("    always @(posedge clk or posedge rst) begin")
    emit("        if (rst) begin")
    for name, width in request:
        emit(f"            s1_{name} <= {width}'{'b' if width == 1 else 'd'}0;")
    for name, _ in first:
        emit(f"            s1_{name} <= 1'b0;")
    emit("        end else begin")
    for name, _ in request:
        emit(f"            s1_{name} <= {source(name)};")
    for name, expr in first:
        emit(f"            s1_{name} <= {expr};")
    emit("        end")
    emit("    end")
    emit("")

    emit("    // REQUEST AND ADDRESS DECODE, SECOND STAGE")
    for name, width in request:
        emit(f"    reg {_width(width)}{name}_q;")
    for name, _ in second:
        emit(f"    reg {name};")
    emit("")
    emit("    always @(posedge clk or posedge rst) begin")
    emit("        if (rst) begin")
    for name, width in request:
        emit(f"            {name}_q <= {width}'{'b' if width == 1 else 'd'}0;")
    for name, _ in second:
        emit(f"            {name} <= 1'b0;")
    emit("        end else begin")
    for name, _ in request:
        emit(f"            {name}_q <= s1_{name};")
    for name, hits in second:
        lead = f"            {name} <= "
        rows = [[]]
        for h in hits:
            if rows[-1] and len(lead) + len(" || ".join(rows[-1] + [f"s1_{h}"])) > 108:
                rows.append([])
            rows[-1].append(f"s1_{h}")
        emit(lead + " || ".join(rows[0]) + (";" if len(rows) == 1 else ""))
        for i, row in enumerate(rows[1:]):
            emit(" " * (len(lead) - 3) + "|| " + " || ".join(row) + (";" if i == len(rows) - 2 else ""))
    emit("        end")
    emit("    end")
    emit("")
    return lines


def emit_verilog(rm, domain):
    regs, arrays, tables = items_of(rm, domain)
    host = domain.host
    fars = far_domains(rm) if host else []
    exts = ext_ports(arrays)
    buses = [d.name for d in fars] + exts
    lines = []
    emit = lines.append

    emit(header_line("//"))
    emit(f"module {domain.module} (")
    plist = [("input", "clk", 1), ("input", "rst", 1),
             ("input", "req", 1), ("input", "we", 1), ("input", "addr", 16), ("input", "wdata", 32),
             ("output", "ack", 1), ("output", "rdata", 32), ("output", "err", 1)]
    plist += decoder_ports(rm, domain)
    regs_out = set()
    for r in regs:
        for f in r.fields:
            if field_access(r, f) in ("rw", "w1c", "wo-pulse"):
                regs_out.add(port_name(r, f))
        if r.strobe or r.access == "wo-pulse":
            regs_out.add(f"{r.name.lower()}_wr")
    decl = []
    for direction, name, width in plist:
        kind = "wire"
        if direction == "output":
            kind = "reg "
        decl.append(f"    {direction:<6} {kind} {_width(width):<8}{name}")
    emit(",\n".join(decl))
    emit(");")
    emit("")

    # Address decode, registered with the request
    matches = []
    local_hits = []
    for r in regs:
        matches.append((f"hit_{r.name.lower()}", f"addr == {_hex16(r.address)}"))
        local_hits.append(f"hit_{r.name.lower()}")
    far_hits = {d.name: [] for d in fars}
    far_exprs = {}
    if host:
        for r in rm.registers:
            if r.domain != domain.name:
                far_exprs[f"hit_{r.name.lower()}"] = f"addr == {_hex16(r.address)}"
                if r.launch:
                    matches.append((f"hit_{r.name.lower()}", f"addr == {_hex16(r.address)}"))
                far_hits[r.domain].append(f"hit_{r.name.lower()}")
        for a in rm.arrays:
            if a.domain != domain.name:
                raise RegmapError(f"array {a.name}: arrays behind a bridge are not supported")
    for a in arrays:
        sb = a.stride.bit_length() - 1
        hi = f"addr[15:{sb}]"
        first = a.base >> sb
        last = first + a.count - 1
        cond = f"{hi} == {16 - sb}'d{first}" if a.count == 1 else \
            f"{hi} >= {16 - sb}'d{first} && {hi} <= {16 - sb}'d{last}"
        offs = " || ".join(f"addr[{sb - 1}:0] == {sb}'d{x.address}" for x in a.registers)
        matches.append((f"hit_{a.name.lower()}", f"{cond} && ({offs})"))
    for t in rm.tables:
        if not host and domain.name not in t.domains:
            continue
        tb = t.addr_bits
        hit = f"addr[15:{tb}] == {16 - tb}'d{t.base >> tb}"
        if t.used_words < t.size:
            hit += f" && addr[{tb - 1}:0] < {tb}'d{t.used_words}"
        matches.append((f"hit_{t.name.lower()}", hit))
        if host and domain.name not in t.domains:
            far_hits[t.domains[0]].append(f"hit_{t.name.lower()}")
        elif host and len(t.domains) > 1:
            far_hits[[d for d in t.domains if d != domain.name][0]].append(f"(hit_{t.name.lower()} && we)")

    # The OR of the local hits is decoded from the address too, so a local access is one
    # gate from a register where it drives every register enable and the read latches.
    match_of = dict(matches)
    match_of.update(far_exprs)
    if local_hits:
        matches.append(("hit_local", " || ".join(f"({match_of[h]})" for h in local_hits)))

    # So are the buses' address hits, which reach the forwarding and refusal logic
    # through several gates otherwise.
    bus_address = {}
    bus_members = {}
    for d in fars:
        members = [h for h in far_hits[d.name] if h in match_of]
        if members:
            bus_address[d.name] = f"hit_{d.name}_bus_address"
            bus_members[bus_address[d.name]] = members
            matches.append((bus_address[d.name], " || ".join(f"({match_of[h]})" for h in members)))
    for p in exts:
        members = [f"hit_{a.name.lower()}" for a in arrays if a.port == p]
        bus_address[p] = f"hit_{p}_bus_address"
        bus_members[bus_address[p]] = members
        matches.append((bus_address[p], " || ".join(f"({match_of[h]})" for h in members)))

    # The host decoder also registers whether the address is known, which guard it meets
    # and whether it is a table write that a commit refuses, so that the refusal is not
    # decoded again from the hits in the cycle of the access. It registers these and the
    # ORs above in a second stage, from one registered hit per register, array, table and
    # table write, so neither stage holds both the address compare and a wide OR.
    mirrored = [t for t in tables if host and len(t.domains) > 1]
    bus_terms = {d.name: ([bus_address[d.name]] if d.name in bus_address else []) +
                 [h for h in far_hits[d.name] if h not in match_of] for d in fars}
    bus_terms.update({p: [bus_address[p]] for p in exts})
    known_terms = ["hit_local"] + [t for b in buses for t in bus_terms[b]] + \
        [f"hit_{t.name.lower()}" for t in tables]
    guarded_tables = [t for t in tables if host or len(t.domains) == 1]
    guards = {}
    for item in regs + arrays + guarded_tables:
        if item.guard:
            guards.setdefault(item.guard, []).append(f"hit_{item.name.lower()}")
    busy_tables = [f"hit_{t.name.lower()}" for t in rm.tables if t.refuse_busy] if host and rm.busy_input else []
    if host:
        first_stage, second_stage = _host_stages(rm, domain, match_of, far_exprs, local_hits, bus_members,
                                                 known_terms, guards, busy_tables, mirrored)

    # Only the address bits that are forwarded or passed to a table are kept
    if buses:
        kept_bits = 16
    else:
        kept_bits = max([t.addr_bits for t in tables if not (host and len(t.domains) > 1)], default=0)

    # The host decoder's two stages are written last, once the body shows which hits it uses
    if not host:
        _emit_one_stage(emit, matches, kept_bits)
    body_start = len(lines)

    if not local_hits:
        emit("    wire hit_local = 1'b0;")
    for d in fars:
        emit(f"    wire hit_{d.name}_bus = {_any(bus_terms[d.name])};")
    for p in exts:
        emit(f"    wire hit_{p}_bus = {bus_address[p]};")
    local_tables = [t for t in tables if not (host and len(t.domains) > 1)]
    known = ["hit_local"] + [f"hit_{b}_bus" for b in buses] + [f"hit_{t.name.lower()}" for t in tables]
    if host:
        emit(f"    wire known = {'hit_known' if 'hit_known' in dict(second_stage) else _any([])};")
        guard_terms = [f"(hit_guard_{guard} && {guard})" for guard in guards]
    else:
        emit(f"    wire known = {' || '.join(known)};")
        guard_terms = [f"({h} && {guard})" for guard, members in guards.items() for h in members]
    emit(f"    wire refuse_guard = {_any(guard_terms)};")
    if host and rm.busy_input:
        emit(f"    wire refuse_busy = hit_busy_write && {rm.busy_input};" if busy_tables
             else "    wire refuse_busy = 1'b0;")
        emit("    wire refuse = !known || refuse_guard || refuse_busy;")
    else:
        emit("    wire refuse = !known || refuse_guard;")
    emit("")

    # Bus state
    emit("    // ACCESS STATE")
    if buses:
        emit("    reg waiting;")
    if buses:
        emit(f"    reg [{len(buses) - 1}:0] waiting_on;")
    if mirrored:
        emit(f"    reg [{len(mirrored) - 1}:0] mirror_on;")
    if host and any(r.launch for r in rm.registers):
        launches = [r for r in rm.registers if r.launch]
        emit(f"    reg [{len(launches) - 1}:0] launch_on;")
    emit("    wire take = req && !waiting;" if buses else "    wire take = req;")
    emit("    wire local_write = take && !refuse && hit_local && we;")
    emit("    wire local_read = take && !refuse && hit_local && !we;")
    emit("")

    # Read selection, registered
    emit("    // READ DATA")
    emit("    // The registered one-hot hits select the word, which is registered before")
    emit("    // the answer, so a local read is answered a cycle after a write.")
    for r in regs:
        for target in r.latch:
            t = next(x for x in regs if x.name == target)
            for f in t.fields:
                emit(f"    reg {_width(f.width)}latched_{port_name(t, f)};")
    latched = {t for r in regs for t in r.latch}
    terms = []
    for r in regs:
        parts = []
        for f in r.fields:
            if r.access == "wo-pulse":
                continue
            if f.const is not None:
                expr = f"{f.width}'h{f.const:X}"
            elif r.name in latched:
                expr = f"latched_{port_name(r, f)}"
            else:
                expr = port_name(r, f)
            parts.append((f.msb, f.lsb, expr))
        if parts:
            terms.append(f"({{32{{hit_{r.name.lower()}}}}} & {_concat(parts)})")
    emit("    reg [31:0] read_word;")
    emit("    reg read_pending;")
    emit("")
    emit("    always @(posedge clk)")
    if terms:
        emit(f"        read_word <= {terms[0]}" + (";" if len(terms) == 1 else ""))
        for i, term in enumerate(terms[1:]):
            emit(f"                   | {term}" + (";" if i == len(terms) - 2 else ""))
    else:
        emit("        read_word <= 32'd0;")
    emit("")
    emit("    always @(posedge clk or posedge rst)")
    emit("        if (rst)")
    emit("            read_pending <= 1'b0;")
    emit("        else")
    emit("            read_pending <= local_read;")
    emit("")

    # Registers, one process for each reset that they take
    stored = [r for r in regs if any(field_access(r, f) in ("rw", "w1c") for f in r.fields)]
    sources = ["rst"] + reset_sources_of(rm, domain)
    for source in sources:
        group = [r for r in stored if (r.reset_source or "rst") == source]
        if not group:
            continue
        if source == "rst":
            emit("    // REGISTERS")
        else:
            emit(f"    // REGISTERS ON {source.upper()}")
            emit(f"    // These keep their value through the decoder reset and take only {source}.")
        emit(f"    always @(posedge clk or posedge {source}) begin")
        emit(f"        if ({source}) begin")
        for r in group:
            for f in r.fields:
                if field_access(r, f) in ("rw", "w1c"):
                    emit(f"            {port_name(r, f)} <= {f.width}'d{f.reset if r.access == 'rw' else 0};")
        emit("        end else begin")
        for r in group:
            hit = f"local_write && hit_{r.name.lower()}"
            for f in r.fields:
                name = port_name(r, f)
                if field_access(r, f) not in ("rw", "w1c"):
                    continue
                if r.access == "rw":
                    emit(f"            if ({hit})")
                    emit(f"                {name} <= wdata[{f.msb}:{f.lsb}];")
                else:
                    clear = f"({hit} ? wdata[{f.msb}:{f.lsb}] : {f.width}'d0)"
                    emit(f"            {name} <= ({name} & ~{clear}) | {name}_set;")
        emit("        end")
        emit("    end")
        emit("")
        # A register kept through the decoder reset also powers up at its reset value,
        # which the device loads at configuration, so it holds that value before any
        # clock edge has reached its own reset.
        if source != "rst":
            emit("    initial begin")
            for r in group:
                for f in r.fields:
                    if field_access(r, f) in ("rw", "w1c"):
                        emit(f"        {port_name(r, f)} = {f.width}'d{f.reset if r.access == 'rw' else 0};")
            emit("    end")
            emit("")

    pulses = [r for r in regs if r.access == "wo-pulse" or r.strobe]
    if pulses:
        emit("    // WRITE PULSES")
        emit("    always @(posedge clk or posedge rst) begin")
        emit("        if (rst) begin")
        for r in pulses:
            emit(f"            {r.name.lower()}_wr <= 1'b0;")
            if r.access == "wo-pulse":
                for f in r.fields:
                    emit(f"            {port_name(r, f)} <= {f.width}'d0;")
        emit("        end else begin")
        for r in pulses:
            hit = f"local_write && hit_{r.name.lower()}"
            emit(f"            {r.name.lower()}_wr <= {hit};")
            if r.access == "wo-pulse":
                for f in r.fields:
                    emit(f"            {port_name(r, f)} <= {hit} ? wdata[{f.msb}:{f.lsb}] : {f.width}'d0;")
        emit("        end")
        emit("    end")
        emit("")

    if latched:
        emit("    // LATCHED READS")
        emit("    always @(posedge clk or posedge rst) begin")
        emit("        if (rst) begin")
        for r in regs:
            for target in r.latch:
                t = next(x for x in regs if x.name == target)
                for f in t.fields:
                    emit(f"            latched_{port_name(t, f)} <= {f.width}'d0;")
        emit("        end else begin")
        for r in regs:
            if not r.latch:
                continue
            emit(f"            if (local_read && hit_{r.name.lower()}) begin")
            for target in r.latch:
                t = next(x for x in regs if x.name == target)
                for f in t.fields:
                    emit(f"                latched_{port_name(t, f)} <= {port_name(t, f)};")
            emit("            end")
        emit("        end")
        emit("    end")
        emit("")

    # Response
    # The host decoder registers the outcome of every access that it answers itself,
    # other than a read, and answers from that register a cycle later, in step with its
    # reads. The refusal decode and the answer select are then a cycle apart.
    flags = ["flag_bad_address", "flag_in_reset"] + (["flag_busy"] if host and rm.busy_input else [])
    staged = ["ack", "err"] + flags if host else []
    outcome = {name: f"outcome_{name}" if name in staged else name for name in ["ack", "err"] + flags}
    emit("    // RESPONSE AND FORWARDING")
    for name in staged:
        emit(f"    reg {outcome[name]};")
    if staged:
        emit("")
    emit("    always @(posedge clk or posedge rst) begin")
    emit("        if (rst) begin")
    resets = ["ack", "err", "flag_bad_address", "flag_in_reset"] + (["waiting"] if buses else [])
    if host and rm.busy_input:
        resets.append("flag_busy")
    resets += [outcome[name] for name in staged]
    for name in resets:
        emit(f"            {name} <= 1'b0;")
    emit("            rdata <= 32'd0;")
    if buses:
        emit(f"            waiting_on <= {len(buses)}'d0;")
    if mirrored:
        emit(f"            mirror_on <= {len(mirrored)}'d0;")
    launches = [r for r in rm.registers if r.launch] if host else []
    if launches:
        emit(f"            launch_on <= {len(launches)}'d0;")
        for r in launches:
            emit(f"            {r.name.lower()}_launch <= 1'b0;")
            emit(f"            {r.name.lower()}_fail <= 1'b0;")
    for b in buses:
        emit(f"            {b}_req <= 1'b0;")
        emit(f"            {b}_we <= 1'b0;")
        emit(f"            {b}_addr <= 16'd0;")
        emit(f"            {b}_wdata <= 32'd0;")
    for t in tables:
        emit(f"            {t.port}_we <= 1'b0;")
        emit(f"            {t.port}_addr <= {t.addr_bits}'d0;")
        emit(f"            {t.port}_wdata <= 32'd0;")
    emit("        end else begin")
    pulses_clear = ["ack", "err", "flag_bad_address", "flag_in_reset"]
    if host and rm.busy_input:
        pulses_clear.append("flag_busy")
    pulses_clear += [outcome[name] for name in staged]
    pulses_clear += [f"{b}_req" for b in buses] + [f"{t.port}_we" for t in tables]
    for r in launches:
        pulses_clear += [f"{r.name.lower()}_launch", f"{r.name.lower()}_fail"]
    for name in pulses_clear:
        emit(f"            {name} <= 1'b0;")
    emit("")

    def answer(value, refused=False):
        emit(f"                    {outcome['ack']} <= 1'b1;")
        if refused:
            emit(f"                    {outcome['err']} <= 1'b1;")
        if not staged:
            emit(f"                    rdata <= {value};")

    emit("            if (take) begin")
    emit("                if (refuse) begin")
    answer("32'hFFFFFFFF", refused=True)
    emit(f"                    {outcome['flag_bad_address']} <= !known;")
    emit(f"                    {outcome['flag_in_reset']} <= known && refuse_guard;")
    if host and rm.busy_input:
        emit(f"                    {outcome['flag_busy']} <= known && !refuse_guard && refuse_busy;")
    emit("                end else if (hit_local && we) begin")
    answer("32'd0")
    for t in local_tables:
        emit(f"                end else if (hit_{t.name.lower()}) begin")
        answer("32'd0")
        emit(f"                    {t.port}_we <= we;")
        emit(f"                    {t.port}_addr <= addr[{t.addr_bits - 1}:0];")
        emit(f"                    {t.port}_wdata <= wdata;")
    for t in mirrored:
        emit(f"                end else if (hit_{t.name.lower()} && !we) begin")
        answer("32'd0")
    for i, b in enumerate(buses):
        emit(f"                end else if (hit_{b}_bus) begin")
        emit(f"                    {b}_req <= 1'b1;")
        emit(f"                    {b}_we <= we;")
        emit(f"                    {b}_addr <= addr;")
        emit(f"                    {b}_wdata <= wdata;")
        emit("                    waiting <= 1'b1;")
        emit(f"                    waiting_on <= {len(buses)}'d{1 << i};")
        if mirrored and b in [d.name for d in fars]:
            terms = []
            for j, t in enumerate(mirrored):
                if t.domains[-1] == b or b in t.domains:
                    terms.append((j, t))
            bits = " | ".join(f"({len(mirrored)}'d{1 << j} & {{{len(mirrored)}{{hit_{t.name.lower()} && we}}}})"
                              for j, t in terms) or f"{len(mirrored)}'d0"
            emit(f"                    mirror_on <= {bits};")
        mine = [(j, r) for j, r in enumerate(launches) if r.domain == b]
        if mine:
            bits = " | ".join(f"({len(launches)}'d{1 << j} & {{{len(launches)}{{hit_{r.name.lower()} && we}}}})"
                              for j, r in mine)
            emit(f"                    launch_on <= {bits};")
            for j, r in mine:
                emit(f"                    {r.name.lower()}_launch <= hit_{r.name.lower()} && we;")
    emit("                end")
    emit("            end")
    emit("")
    if staged:
        emit(f"            if ({outcome['ack']}) begin")
        emit("                ack <= 1'b1;")
        emit(f"                err <= {outcome['err']};")
        emit(f"                rdata <= {{32{{{outcome['err']}}}}};")
        for name in flags:
            emit(f"                {name} <= {outcome[name]};")
        emit("            end")
        emit("")
    emit("            if (read_pending) begin")
    emit("                ack <= 1'b1;")
    emit("                rdata <= read_word;")
    emit("            end")
    if buses:
        emit("")
        for i, b in enumerate(buses):
            emit(f"            if (waiting && waiting_on[{i}] && {b}_ack) begin")
            emit("                waiting <= 1'b0;")
            emit("                ack <= 1'b1;")
            emit(f"                err <= {b}_err;")
            emit(f"                flag_in_reset <= {b}_err;")
            emit(f"                rdata <= {b}_err ? 32'hFFFFFFFF : {b}_rdata;")
            for j, t in enumerate(mirrored):
                if b in t.domains:
                    emit(f"                if (mirror_on[{j}] && !{b}_err) begin")
                    emit(f"                    {t.port}_we <= 1'b1;")
                    emit(f"                    {t.port}_addr <= {b}_addr[{t.addr_bits - 1}:0];")
                    emit(f"                    {t.port}_wdata <= {b}_wdata;")
                    emit("                end")
            for j, r in enumerate(launches):
                if r.domain == b:
                    emit(f"                {r.name.lower()}_fail <= launch_on[{j}] && {b}_err;")
            emit("            end")
    emit("        end")
    emit("    end")
    emit("")
    emit("endmodule")
    body = [re.sub(r"\b(req|we|addr|wdata)\b", r"\1_q", line) for line in lines[body_start:]]

    # A hit that the registered decodes above have replaced everywhere is not kept
    text = "\n".join(body)
    if host:
        head = lines[:body_start] + _two_stage_decode(first_stage, second_stage, kept_bits, text)
        return "\n".join(head + body) + "\n"
    unused = {name for name, _ in matches if not re.search(rf"\b{name}\b", text)}
    head = [line for line in lines[:body_start]
            if not (m := re.match(r"\s*(?:reg )?(\w+)(?: <= .*)?;$", line)) or m.group(1) not in unused]
    return "\n".join(head + body) + "\n"


def emit_verilog_map(rm):
    lines = [header_line("//")]
    for r in rm.registers:
        lines.append(f"localparam [15:0] ADDR_{r.name} = {_hex16(r.address)};")
    for a in rm.arrays:
        lines.append(f"localparam [15:0] BASE_{a.name} = {_hex16(a.base)};")
        lines.append(f"localparam integer STRIDE_{a.name} = {a.stride};")
        for x in a.registers:
            lines.append(f"localparam integer OFFSET_{a.name}_{x.name} = {x.address};")
    for t in rm.tables:
        lines.append(f"localparam [15:0] BASE_{t.name} = {_hex16(t.base)};")
        lines.append(f"localparam integer WORDS_{t.name} = {t.entry_words};")
    return "\n".join(lines) + "\n"


# C HEADER

def emit_c(rm):
    p = rm.name.upper()
    out = [header_line("/*") + " */", "", f"#ifndef {p}_REGS_H", f"#define {p}_REGS_H", ""]

    def fields(prefix, flds):
        for f in flds:
            if f.name == "value" and f.width == 32:
                continue
            out.append(f"#define {prefix}_{f.name.upper()}_SHIFT {f.lsb}u")
            out.append(f"#define {prefix}_{f.name.upper()}_MASK 0x{f.mask:08X}u")

    for d in rm.domains:
        out.append(f"/* {d.name} domain */")
        for r in [x for x in rm.registers if x.domain == d.name]:
            out.append(f"#define {p}_{r.name} 0x{r.address:04X}u")
            out.append(f"#define {p}_{r.name}_RESET 0x{r.reset:08X}u")
            fields(f"{p}_{r.name}", r.fields)
        for a in [x for x in rm.arrays if x.domain == d.name]:
            out.append(f"#define {p}_{a.name}_BASE 0x{a.base:04X}u")
            out.append(f"#define {p}_{a.name}_STRIDE {a.stride}u")
            out.append(f"#define {p}_{a.name}_COUNT {a.count}u")
            for x in a.registers:
                out.append(f"#define {p}_{a.name}_{x.name}(n) (0x{a.base:04X}u + {a.stride}u * (n) + {x.address}u)")
                fields(f"{p}_{a.name}_{x.name}", x.fields)
        out.append("")
    for t in rm.tables:
        out.append(f"/* {t.name.lower().replace('_', ' ')} */")
        out.append(f"#define {p}_{t.name}_BASE 0x{t.base:04X}u")
        out.append(f"#define {p}_{t.name}_SIZE 0x{t.size:X}u")
        out.append(f"#define {p}_{t.name}_WORDS {t.entry_words}u")
        out.append(f"#define {p}_{t.name}_ENTRIES {t.count}u")
        for w in t.entry:
            out.append(f"#define {p}_{t.name}_{w.name}(n) (0x{t.base:04X}u + {t.entry_words}u * (n) + {w.address}u)")
            fields(f"{p}_{t.name}_{w.name}", w.fields)
        out.append("")
    out.append(f"#endif")
    return "\n".join(out) + "\n"


# PYTHON MAP

def emit_python(rm):
    out = [header_line("#"), "", "import heapq", "import math", "from fractions import Fraction", ""]
    out.append("ADDRESS_BITS = %d" % rm.address_bits)
    out.append("DATA_BITS = %d" % rm.data_bits)
    out.append("")
    out.append("# (name, lsb, width, reset)")

    def flist(flds):
        return "[" + ", ".join(f"({f.name!r}, {f.lsb}, {f.width}, {f.const if f.const is not None else f.reset})"
                               for f in flds) + "]"

    out.append("REGISTERS = {")
    for r in rm.registers:
        out.append(f"    {r.name!r}: {{'address': 0x{r.address:04X}, 'domain': {r.domain!r}, "
                   f"'access': {r.access!r}, 'fields': {flist(r.fields)}}},")
    out.append("}")
    out.append("")
    out.append("ARRAYS = {")
    for a in rm.arrays:
        regs = ", ".join(f"{x.name!r}: ({x.address}, {flist(x.fields)})" for x in a.registers)
        out.append(f"    {a.name!r}: {{'base': 0x{a.base:04X}, 'count': {a.count}, 'stride': {a.stride}, "
                   f"'domain': {a.domain!r}, 'registers': {{{regs}}}}},")
    out.append("}")
    out.append("")
    out.append("TABLES = {")
    for t in rm.tables:
        words = ", ".join(f"{w.name!r}: ({w.address}, {flist(w.fields)})" for w in t.entry)
        wide = ", ".join(f"{w['name']!r}: {tuple(w['parts'])!r}" for w in t.wide)
        out.append(f"    {t.name!r}: {{'base': 0x{t.base:04X}, 'size': 0x{t.size:X}, 'words': {t.entry_words}, "
                   f"'entries': {t.count}, 'domains': {tuple(t.domains)!r}, 'entry': {{{words}}}, "
                   f"'wide': {{{wide}}}}},")
    out.append("}")
    out.append("")
    for r in rm.registers:
        out.append(f"{r.name} = 0x{r.address:04X}")
    out.append("")
    out.append(PY_HELPERS)
    return "\n".join(out)


PY_HELPERS = '''

def address(name, index=0):
    """Word address of a register, of an array register ('FLOW.PACKETS') or of a table word ('FLOW_TABLE.CTRL')."""
    if name in REGISTERS:
        return REGISTERS[name]['address']
    group, _, member = name.partition('.')
    if group in ARRAYS:
        array = ARRAYS[group]
        if not 0 <= index < array['count']:
            raise IndexError(f'{group} has {array["count"]} entries')
        return array['base'] + array['stride'] * index + array['registers'][member][0]
    if group in TABLES:
        table = TABLES[group]
        if not 0 <= index < table['entries']:
            raise IndexError(f'{group} has {table["entries"]} entries')
        return table['base'] + table['words'] * index + table['entry'][member][0]
    raise KeyError(name)


def _fields(name):
    if name in REGISTERS:
        return REGISTERS[name]['fields']
    group, _, member = name.partition('.')
    if group in ARRAYS:
        return ARRAYS[group]['registers'][member][1]
    return TABLES[group]['entry'][member][1]


def pack(name, **values):
    """Word value of a register from field values. Fields left out take their reset value."""
    word = 0
    fields = _fields(name)
    known = {f[0] for f in fields}
    for key in values:
        if key not in known:
            raise KeyError(f'{name} has no field {key}')
    for field_name, lsb, width, reset in fields:
        value = values.get(field_name, reset)
        if not 0 <= value < (1 << width):
            raise ValueError(f'{name}.{field_name} = {value} does not fit in {width} bits')
        word |= value << lsb
    return word


def unpack(name, word):
    """Field values of a register word."""
    return {f: (word >> lsb) & ((1 << width) - 1) for f, lsb, width, _ in _fields(name)}


def table_entry_writes(table, index, **values):
    """(address, data) writes for one table entry. Wide values such as a 64-bit time are split
    into their parts, and every word of the entry is written, fields left out as zero."""
    spec = TABLES[table]
    if not 0 <= index < spec['entries']:
        raise IndexError(f'{table} has {spec["entries"]} entries')
    for wide, parts in spec['wide'].items():
        if wide in values:
            value = values.pop(wide)
            for part in reversed(parts):
                width = next(f[2] for w in spec['entry'].values() for f in w[1] if f[0] == part)
                values[part] = value & ((1 << width) - 1)
                value >>= width
            if value:
                raise ValueError(f'{wide} does not fit in its parts')
    writes = []
    used = set()
    for word_name, (offset, fields) in sorted(spec['entry'].items(), key=lambda item: item[1][0]):
        word = 0
        for field_name, lsb, width, _ in fields:
            value = values.get(field_name, 0)
            if not 0 <= value < (1 << width):
                raise ValueError(f'{table}.{word_name}.{field_name} = {value} does not fit in {width} bits')
            word |= value << lsb
            used.add(field_name)
        writes.append((spec['base'] + spec['words'] * index + offset, word))
    unknown = set(values) - used
    if unknown:
        raise KeyError(f'{table} has no field {", ".join(sorted(unknown))}')
    return writes


def flow_entry_writes(flow, **values):
    """Writes for flow table entry `flow`, for example
    flow_entry_writes(3, enable=1, card=1, slot=2, first_ns=10**9, period_ns=16683333, ...)."""
    return table_entry_writes('FLOW_TABLE', flow, **values)


def rx_entry_writes(receiver, increment, tolerance):
    """Write for receiver table entry `receiver`, increment and tolerance in link columns."""
    return table_entry_writes('RX_TABLE', receiver, increment=increment, tolerance=tolerance)


# TABLE WRITER

COLUMN_NS = Fraction(50, 3)
STEERING_DERATE = 1 - Fraction(200, 10**6)
PACKET_COLUMNS = 94
LEAD_COLUMNS = 252
DECISION_COLUMNS = 9                    # one slot of 7.68 columns, rawcol and ns() rounding
FRACTION_BITS = 32
MIN_FRAGMENT = 75                       # idle /A/ spacing on the egress link
MAX_FRAGMENT = 1440
RING_SLOTS = 32
PARTITION_WORDS = 6144
STORE_WORD_BYTES = 8
PACKING_GROUP_BYTES = {0: 4, 1: 5, 2: 6, 3: 3, 4: 15}      # packing code to pixel group bytes


class FlowEntryError(ValueError):
    """A flow entry that the table writer refuses. `flow` is the flow index and `rule` one of
    'fragments', 'fragment_limit', 'link_minimum', 'pixel_groups', 'packing', 'active_lines',
    'ring_slots', 'ring_partition', 'card_slot' and 'ring_overlap'. For the last two, which
    break against an earlier enabled flow, `other` is that flow's index."""

    def __init__(self, flow, rule, text, other=None):
        super().__init__(f'flow {flow}: {text}')
        self.flow = flow
        self.rule = rule
        self.other = other


def _entries(table):
    return TABLES[table]['entries']


def _width(table, field_name):
    return next(f[2] for _, fields in TABLES[table]['entry'].values() for f in fields if f[0] == field_name)


def _wide(values, table, name):
    if name in values:
        return values[name]
    value = 0
    for part in TABLES[table]['wide'][name]:
        value = (value << _width(table, part)) | values.get(part, 0)
    return value


def _schedule(values):
    """Undisturbed schedule of one flow, times in units of 2^-32 ns."""
    return {
        'first': (_wide(values, 'FLOW_TABLE', 'first_ns') << FRACTION_BITS) | values.get('first_frac', 0),
        'period': (values.get('period_ns', 0) << FRACTION_BITS) | values.get('period_frac', 0),
        'spacing': (values.get('spacing_ns', 0) << FRACTION_BITS) | values.get('spacing_frac', 0),
        'packets': max(values.get('k', 0), 1) * max(values.get('active_lines', 0), 1),
        'mask': _wide(values, 'FLOW_TABLE', 'mask'),
    }


def _groups(schedules):
    """Flows whose frames fit the same frame period keep their phases, and any others slide."""
    groups = {}
    for index, schedule in sorted(schedules.items()):
        fits = 0 < schedule['packets'] * schedule['spacing'] <= schedule['period']
        groups.setdefault(schedule['period'] if fits else ('alone', index), []).append(index)
    return [tuple(group) for group in groups.values()]


def _excess(schedules):
    """Largest count of packets in any window of a group's merged schedule, less the window's
    length in merged spacings. The pattern repeats every frame period, so windows of up to one
    period are enough, and every one of them lies within three frames."""
    if len(schedules) == 1:
        return Fraction(1)
    period = schedules[0]['period']
    origin = min(schedule['first'] for schedule in schedules)
    trains = []
    for schedule in schedules:
        phase = (schedule['first'] - origin) % period
        trains.append([phase + frame * period + n * schedule['spacing']
                       for frame in range(3) for n in range(schedule['packets'])])

    # excess(a..b) = (b - a + 1) - (t_b - t_a) rate, scaled by the rate's denominator
    rate = sum(Fraction(1, schedule['spacing']) for schedule in schedules)
    best = lowest = None
    for count, time in enumerate(heapq.merge(*trains)):
        low = count * rate.denominator - time * rate.numerator
        lowest = low if lowest is None else min(lowest, low)
        high = low + rate.denominator - lowest
        best = high if best is None else max(best, high)
    return Fraction(best, rate.denominator)


def link_delay(flows):
    """D in link columns, the delay that the other flows can put on a packet when every enabled
    flow of the table is due at once. The host writes it to TAU_MIN before the commit."""
    enabled = sum(1 for values in flows.values() if values.get('enable', 0))
    return (enabled - 1) * PACKET_COLUMNS + LEAD_COLUMNS if enabled else 0


def receiver_limits(flows):
    """Increment and tolerance in link columns of every receiver that an enabled flow names,
    derived from the flows of `flows` (flow index to the fields of flow_entry_writes)."""
    schedules = {index: _schedule(values) for index, values in flows.items() if values.get('enable', 0)}
    delay = link_delay(flows)
    excess = {}
    limits = {}
    for receiver in range(_entries('RX_TABLE')):
        fed = {index: schedule for index, schedule in schedules.items() if schedule['mask'] >> receiver & 1}
        if not fed:
            continue
        if not all(schedule['spacing'] for schedule in fed.values()):
            raise ValueError(f'receiver {receiver} is fed by a flow without a packet spacing')

        # increment of the merged schedule, derated for steering
        spacing = 1 / sum(Fraction(1 << FRACTION_BITS, schedule['spacing']) for schedule in fed.values())
        increment = math.floor(spacing * STEERING_DERATE / COLUMN_NS)

        # tolerance tau0 + D
        for group in _groups(fed):
            if group not in excess:
                excess[group] = _excess([schedules[index] for index in group])
        bunching = sum(excess[group] for group in _groups(fed)) - 1
        tolerance = math.ceil(bunching * increment) + DECISION_COLUMNS + delay

        for name, value in (('increment', increment), ('tolerance', tolerance)):
            if not 1 <= value < 1 << _width('RX_TABLE', name):
                raise ValueError(f'receiver {receiver}: {name} {value} does not fit its field')
        limits[receiver] = (increment, tolerance)
    return limits


def check_flow(flow, values):
    """Refuse an enabled flow entry whose line geometry, fragment sizes or ring break the rules
    of the specification, with FlowEntryError. The rules are taken in the order below, so the
    first one broken is reported."""
    full, line, fragments = values.get('f', 0), values.get('l', 0), values.get('k', 1)
    group = values.get('group_bytes', 0)
    last = line - (fragments - 1) * full

    # line geometry
    if fragments < 1 or not 1 <= last <= full:
        expected = f', K must be ceil(L / F) = {-(-line // full)}' if full > 0 else ''
        raise FlowEntryError(flow, 'fragments', f'K = {fragments} does not fit L = {line} and F = {full}, '
                                                f'the last fragment would carry {last} bytes{expected}')
    if full > MAX_FRAGMENT:
        raise FlowEntryError(flow, 'fragment_limit', f'F = {full} bytes, a fragment carries at most {MAX_FRAGMENT}')
    if full < MIN_FRAGMENT or last < MIN_FRAGMENT:
        raise FlowEntryError(flow, 'link_minimum', f'fragments of {full} and {last} bytes, '
                                                   f'the link needs at least {MIN_FRAGMENT}')
    if group < 1 or full % group:
        raise FlowEntryError(flow, 'pixel_groups', f'F = {full} bytes is not a whole number of pixel groups '
                                                   f'of {group} bytes')
    packing = values.get('packing', 0)
    if PACKING_GROUP_BYTES.get(packing) != group:
        expected = (f'code {packing} has groups of {PACKING_GROUP_BYTES[packing]} bytes'
                    if packing in PACKING_GROUP_BYTES else f'code {packing} is not a packing code')
        raise FlowEntryError(flow, 'packing', f'packing code {packing} with pixel groups of {group} bytes, '
                                              f'{expected}')
    if values.get('active_lines', 0) < 1:
        raise FlowEntryError(flow, 'active_lines', 'no active lines')

    # ring in the card's partition
    slots, base = values.get('slots', 0), values.get('base', 0)
    if not 1 <= slots <= RING_SLOTS:
        raise FlowEntryError(flow, 'ring_slots', f'ring of {slots} slots, a ring has 1 to {RING_SLOTS}')
    end = base + slots * -(-full // STORE_WORD_BYTES)
    if end > PARTITION_WORDS:
        raise FlowEntryError(flow, 'ring_partition', f'ring from word {base} ends at word {end}, '
                                                     f'past the {PARTITION_WORDS} words of a partition')


def _ring(values):
    base = values.get('base', 0)
    return base, base + values.get('slots', 0) * -(-values.get('f', 0) // STORE_WORD_BYTES)


def check_pair(flow, values, other, other_values):
    """Refuse enabled flow `flow` against an earlier enabled flow `other`, with FlowEntryError,
    when both take the lines of one card and slot or their rings share a word of the card's
    partition."""
    card, slot = values.get('card', 0), values.get('slot', 0)
    if card != other_values.get('card', 0):
        return
    if slot == other_values.get('slot', 0):
        raise FlowEntryError(flow, 'card_slot', f'card {card} slot {slot} is already taken by flow {other}',
                             other)
    (begin, end), (other_begin, other_end) = _ring(values), _ring(other_values)
    if begin < other_end and other_begin < end:
        raise FlowEntryError(flow, 'ring_overlap', f'ring at words {begin} to {end - 1} of card {card} overlaps '
                                                   f'the ring of flow {other} at words {other_begin} to '
                                                   f'{other_end - 1}', other)


def table_writes(flows):
    """Writes of the whole next table into the shadow bank, given its flows as a mapping from
    flow index to the fields of flow_entry_writes. Flows left out are written disabled, and
    receivers that no enabled flow names are written as zero. Every enabled flow is checked
    first with check_flow, in flow order, and then with check_pair against each enabled flow of
    a lower index, in flow order, so a refused table raises before any write is formed."""
    count = _entries('FLOW_TABLE')
    for flow in flows:
        if not 0 <= flow < count:
            raise IndexError(f'FLOW_TABLE has {count} entries')
    enabled = [(flow, values) for flow, values in sorted(flows.items()) if values.get('enable')]
    for flow, values in enabled:
        check_flow(flow, values)
    for position, (flow, values) in enumerate(enabled):
        for other, other_values in enabled[:position]:
            check_pair(flow, values, other, other_values)
    writes = []
    for flow in range(count):
        writes += flow_entry_writes(flow, **flows.get(flow, {}))
    limits = receiver_limits(flows)
    for receiver in range(_entries('RX_TABLE')):
        writes += rx_entry_writes(receiver, *limits.get(receiver, (0, 0)))
    return writes
'''


# RST

def _table(headers, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def _bits_text(f):
    return f"{f.msb}" if f.msb == f.lsb else f"{f.msb}:{f.lsb}"


def emit_rst(rm):
    out = [".. " + header_line("").strip(), ""]
    title = "Register reference"
    out += [title, "=" * len(title), ""]
    out.append("The registers are described once, in the register description, and the generator writes the "
               "decoder of every clock domain, the host's C header and Python map, and these tables from it. "
               "We follow the approach of the thesis on an SoC FPGA audio development framework "
               "(chapter \"Development Framework\", section \"System Autogeneration\"), in which one "
               "description drives both the hardware interface and its software.")
    out.append("")
    out.append("Every address is a 16-bit word address and every register is 32 bits. The SPI port enters "
               "the core decoder, which answers core registers itself and passes scheduler and time "
               "registers through a register bridge to the decoder of their own domain. Bits that no "
               "field names read as zero and are ignored on write.")
    out.append("")
    out += _table(["Access", "Meaning"], [
        ["rw", "read and write, held in the decoder of its domain"],
        ["ro", "read only, a live value of the logic or a constant"],
        ["w1c", "flags set by the logic and cleared by writing 1, a set in the clearing cycle wins"],
        ["wo-pulse", "write only, each written 1 is a one-cycle pulse, reads return zero"],
    ])
    out.append("")
    out.append("An access is refused, with ``err`` on the bus, 0xFFFFFFFF as read data and a flag in "
               "ACCESS_STATUS, when its address is not in the map, when the logic behind it is in reset, "
               "or when it writes a shadow table while a commit is pending. Writes to read-only registers "
               "are ignored.")
    out.append("")

    for d in rm.domains:
        regs = [r for r in rm.registers if r.domain == d.name]
        if not regs:
            continue
        head = f"{d.name.capitalize()} domain registers"
        out += [head, "-" * len(head), ""]
        out.append(f"Clock: {d.clock}. {d.description}")
        out.append("")
        out += _table(["Address", "Name", "Access", "Reset", "Description"],
                      [[f"0x{r.address:04X}", r.name, r.access, f"0x{r.reset:08X}", r.description] for r in regs])
        out.append("")
        for r in regs:
            if r.reset_source:
                out.append(f"{r.name} is reset by ``{r.reset_source}`` alone and keeps its value through "
                           f"the reset of the {d.name} decoder.")
                out.append("")
        for r in regs:
            if len(r.fields) == 1 and r.fields[0].name == "value":
                continue
            out += [r.name, "~" * len(r.name), ""]
            out += _table(["Bits", "Field", "Reset", "Description"],
                          [[_bits_text(f), f.name if f.access is None else f"{f.name} ({f.access})",
                            f"0x{(f.const if f.const is not None else f.reset):X}", f.description]
                           for f in r.fields])
            out.append("")

    head = "Counter arrays"
    out += [head, "-" * len(head), ""]
    out.append("The counter arrays are held in the monitor unit of the core. "
               "An entry ``n`` of an array starts at the array's base plus ``n`` times its stride.")
    out.append("")
    for a in rm.arrays:
        title = f"{a.name} (0x{a.base:04X} + {a.stride} n, n = 0 to {a.count - 1})" if a.count > 1 \
            else f"{a.name} (0x{a.base:04X})"
        out += [title, "~" * len(title), ""]
        out.append(a.description)
        out.append("")
        out += _table(["Offset", "Name", "Description"],
                      [[str(x.address), x.name, x.description] for x in a.registers])
        out.append("")

    head = "Tables"
    out += [head, "-" * len(head), ""]
    out.append("Table words are write-only and go into the shadow bank. Reads return zero. Bits that no "
               "field names are written as zero.")
    out.append("")
    for t in rm.tables:
        title = f"{t.name} (0x{t.base:04X} to 0x{t.base + t.size - 1:04X})"
        out += [title, "~" * len(title), ""]
        out.append(t.description)
        out.append("")
        if t.used_words < t.size:
            out.append(f"The table holds {t.count} entries. A word at 0x{t.base + t.used_words:04X} or above is "
                       f"refused as a bad address, and a write to it is dropped.")
            out.append("")
        rows = []
        for w in t.entry:
            for i, f in enumerate(w.fields):
                rows.append([str(w.address) if i == 0 else "", w.name if i == 0 else "", _bits_text(f), f.name])
        out += _table(["Word", "Name", "Bits", "Field"], rows)
        out.append("")
    return "\n".join(out).rstrip() + "\n"


# OUTPUT

def outputs(rm):
    files = {}
    for d in rm.domains:
        files[f"rtl/gen/{d.module}.v"] = emit_verilog(rm, d)
    files["rtl/gen/vpkt_regs_map.vh"] = emit_verilog_map(rm)
    files["sw/vpkt_regs.h"] = emit_c(rm)
    files["model/vpkt_regs.py"] = emit_python(rm)
    files["doc/registers.rst"] = emit_rst(rm)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the register decoders, C header, Python map "
                                                 "and register tables from the register description.")
    parser.add_argument("--desc", default=DESCRIPTION, help="register description (YAML)")
    parser.add_argument("--out", default=".", help="root under which the generated files are written")
    args = parser.parse_args(argv)
    try:
        rm = load(args.desc)
        files = outputs(rm)
    except RegmapError as exc:
        print(f"regmap: error: {exc}", file=sys.stderr)
        return 1
    for path, text in files.items():
        full = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
