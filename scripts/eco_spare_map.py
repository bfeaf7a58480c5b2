#!/usr/bin/env python3
# ============================================================================
# eco_spare_map.py : an ECO's new cells mapped onto the base's spares
# ============================================================================

import argparse
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

from spare_table import (NOT_LOGIC, InputError, Layout, clusters_of, default_lefs, digest, is_flop,
                         leaves, literal, paragraph, platform_file, read_lefs, rst_table, spare_cells)

GAP_LIMIT = 150.0
BUFFER = re.compile(r"sg13g2_buf_\d+$")

# Each recipe builds the gate's function from one cluster's cells. A pin
# takes a gate input, another recipe cell, 0 (the cluster's tie-low) or 1
# (its tie-high). The first recipe that a cluster can serve is used there.
RECIPES = {
    "or2": ["or2_1(A=A, B=B)",
            "inv_2(A=nor2_1(A=A, B=B))",
            "mux2_1(S=A, A0=B, A1=1)",
            "nand2_1(A=inv_2(A=A), B=inv_2(A=B))"],
    "nor2": ["nor2_1(A=A, B=B)",
             "inv_2(A=or2_1(A=A, B=B))",
             "o21ai_1(A1=A, A2=B, B1=1)",
             "a21oi_1(A1=A, A2=1, B1=B)"],
    "nor2b": ["nor2_1(A=A, B=inv_2(A=B_N))",
              "and2_1(A=inv_2(A=A), B=B_N)",
              "mux2_1(S=A, A0=B_N, A1=0)"],
    "nand2": ["nand2_1(A=A, B=B)",
              "inv_2(A=and2_1(A=A, B=B))",
              "o21ai_1(A1=A, A2=0, B1=B)"],
    "nand2b": ["nand2_1(A=inv_2(A=A_N), B=B)",
               "or2_1(A=A_N, B=inv_2(A=B))",
               "mux2_1(S=B, A0=1, A1=A_N)"],
    "and2": ["and2_1(A=A, B=B)",
             "inv_2(A=nand2_1(A=A, B=B))",
             "mux2_1(S=A, A0=0, A1=B)",
             "nor2_1(A=inv_2(A=A), B=inv_2(A=B))"],
    "and3": ["and2_1(A=and2_1(A=A, B=B), B=C)",
             "mux2_1(S=C, A0=0, A1=and2_1(A=A, B=B))",
             "nor2_1(A=nand2_1(A=A, B=B), B=inv_2(A=C))"],
    "and4": ["nor2_1(A=nand2_1(A=A, B=B), B=nand2_1(A=C, B=D))",
             "and2_1(A=and2_1(A=A, B=B), B=mux2_1(S=C, A0=0, A1=D))",
             "and2_1(A=and2_1(A=A, B=B), B=inv_2(A=nand2_1(A=C, B=D)))"],
    "nor4": ["and2_1(A=nor2_1(A=A, B=B), B=nor2_1(A=C, B=D))",
             "nor2_1(A=or2_1(A=A, B=B), B=or2_1(A=C, B=D))",
             "nor2_1(A=or2_1(A=A, B=B), B=inv_2(A=nor2_1(A=C, B=D)))"],
    "xor2": ["xor2_1(A=A, B=B)",
             "mux2_1(S=A, A0=B, A1=inv_2(A=B))"],
    "mux2": ["mux2_1(S=S, A0=A0, A1=A1)",
             "or2_1(A=and2_1(A=S, B=A1), B=and2_1(A=inv_2(A=S), B=A0))"],
    "a21o": ["inv_2(A=a21oi_1(A1=A1, A2=A2, B1=B1))",
             "or2_1(A=and2_1(A=A1, B=A2), B=B1)",
             "nand2_1(A=nand2_1(A=A1, B=A2), B=inv_2(A=B1))",
             "mux2_1(S=B1, A0=and2_1(A=A1, B=A2), A1=1)"],
    "a21oi": ["a21oi_1(A1=A1, A2=A2, B1=B1)",
              "nor2_1(A=and2_1(A=A1, B=A2), B=B1)"],
    "o21ai": ["o21ai_1(A1=A1, A2=A2, B1=B1)",
              "nand2_1(A=or2_1(A=A1, B=A2), B=B1)"],
    "inv": ["inv_2(A=A)",
            "nand2_1(A=A, B=1)",
            "nor2_1(A=A, B=0)",
            "xor2_1(A=A, B=1)"],
    "buf": ["buf_4(A=A)",
            "inv_2(A=inv_2(A=A))"],
}


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(path, names):
    text = open(need(path)).read()
    cells = {}
    for name in sorted(names):
        start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not start:
            raise InputError(f"{path}: no cell {name}")
        end = re.compile(r"\n\s*cell\s*\(").search(text, start.end())
        body = text[start.end():end.start() if end else len(text)]
        pins = {}
        heads = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for head, following in zip(heads, heads[1:] + [None]):
            chunk = body[head.end():following.start() if following else len(body)]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if not direction:
                raise InputError(f"{path}: pin {head.group(1)} of {name} has no direction")
            pins[head.group(1)] = {"direction": direction.group(1),
                                   "function": function.group(1) if function else None}
        if not pins:
            raise InputError(f"{path}: no pins read for {name}")
        cells[name] = pins
    return cells


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise InputError(f"unbalanced function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.fullmatch(r"[A-Za-z_]\w*", token):
            return ("var", token)
        raise InputError(f"function not understood: {text}")

    node = either()
    if position != len(tokens):
        raise InputError(f"function not understood: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    a, b = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*[variables(child) for child in node[1:] if isinstance(child, tuple)])


class Function:
    def __init__(self, name, pins):
        self.name = name
        self.inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
        outputs = [(pin, data["function"]) for pin, data in pins.items()
                   if data["direction"] == "output" and data["function"]]
        if len(outputs) != 1:
            raise InputError(f"{name}: {len(outputs)} outputs with a function, one wanted")
        self.output, self.text = outputs[0]
        self.tree = parse_expression(self.text)
        if not variables(self.tree) <= set(self.inputs):
            raise InputError(f"{name}: {self.output} = {self.text} is not a function of its inputs")

    def __call__(self, values):
        return evaluate(self.tree, values)


# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

def parse_recipe(text):
    tokens = re.findall(r"\w+|[(),=]|\S", text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            raise InputError(f"recipe not understood: {text}")
        position += 1
        return tokens[position - 1]

    def term():
        word = take()
        if word in ("0", "1"):
            return ("const", int(word))
        if position < len(tokens) and tokens[position] == "(":
            take("(")
            pins = {}
            while True:
                pin = take()
                take("=")
                pins[pin] = term()
                word_after = take()
                if word_after == ")":
                    return ("cell", word, pins)
                if word_after != ",":
                    raise InputError(f"recipe not understood: {text}")
        return ("input", word)

    node = term()
    if position != len(tokens) or node[0] != "cell":
        raise InputError(f"recipe not understood: {text}")
    return node


class Recipe:
    def __init__(self, text, functions):
        self.text = text
        self.tree = parse_recipe(text)
        self.cells = []
        self.inputs = set()
        self.tie_high = False
        self.collect(self.tree, functions)
        self.counts = Counter(self.cells)
        self.root = self.tree[1]

    def collect(self, node, functions):
        if node[0] == "input":
            self.inputs.add(node[1])
            return
        if node[0] == "const":
            self.tie_high |= node[1] == 1
            return
        cell = node[1]
        function = functions.get("sg13g2_" + cell)
        if function is None:
            raise InputError(f"recipe {self.text}: no Liberty function for {cell}")
        if sorted(node[2]) != function.inputs:
            raise InputError(f"recipe {self.text}: {cell} takes {', '.join(function.inputs)}")
        self.cells.append(cell)
        for child in node[2].values():
            self.collect(child, functions)

    def value(self, node, values, functions):
        if node[0] == "input":
            return values[node[1]]
        if node[0] == "const":
            return node[1]
        function = functions["sg13g2_" + node[1]]
        return function({pin: self.value(child, values, functions) for pin, child in node[2].items()})

    def check(self, function, functions):
        if not self.inputs <= set(function.inputs):
            raise InputError(f"recipe {self.text} uses inputs that {function.name} lacks")
        for bits in itertools.product((0, 1), repeat=len(function.inputs)):
            values = dict(zip(function.inputs, bits))
            if self.value(self.tree, values, functions) != function(values):
                raise InputError(f"recipe {self.text} differs from {function.name} "
                                 f"({function.text}) at {values}")


def family(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_recipes(functions):
    # Every recipe against the smallest cell of its family, before any use
    for kind, texts in RECIPES.items():
        function = functions.get(f"sg13g2_{kind}_1")
        if function is None:
            raise InputError(f"no Liberty function for sg13g2_{kind}_1")
        for text in texts:
            Recipe(text, functions).check(function, functions)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def measure(point, targets):
    # Distance to the box round the targets, zero inside it, then the
    # farthest target and the sum over all of them.
    if not targets:
        return 0.0, 0.0, 0.0
    x0, x1 = min(t[0] for t in targets), max(t[0] for t in targets)
    y0, y1 = min(t[1] for t in targets), max(t[1] for t in targets)
    to_box = max(0.0, x0 - point[0], point[0] - x1) + max(0.0, y0 - point[1], point[1] - y1)
    distances = [manhattan(point, t) for t in targets]
    return to_box, max(distances), sum(distances)


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

class Mapper:
    def __init__(self, base, eco, start, functions, gap_limit):
        self.base = base
        self.eco = eco
        self.start = start
        self.functions = functions
        self.gap_limit = gap_limit
        self.from_start = set()

        cells = spare_cells(base)
        self.clusters = clusters_of(base, cells)
        self.spare_kind = {name: cell["cell"] for name, cell in cells.items()}
        self.cluster_of = {name: key for key, cluster in self.clusters.items()
                           for name in cluster["cells"]}
        self.free = {key: defaultdict(list) for key in self.clusters}
        for key, cluster in self.clusters.items():
            for name in cluster["free"]:
                self.free[key][self.spare_kind[name]].append(name)
            self.free[key]["tiehi"] = [name for name in cluster["cells"]
                                       if self.spare_kind[name] == "tiehi"]
        self.used = defaultdict(list)

        self.new = {name: component["master"] for name, component in eco.components.items()
                    if name not in start.components and not NOT_LOGIC.match(component["master"])}
        if not self.new:
            raise InputError(f"{eco.path}: no cell that {start.path} lacks")

        # Only fillers may go, so a missing logic cell means that the ECO was
        # not built on this start, and its new cells would be nonsense.
        removed = [name for name, component in start.components.items()
                   if name not in eco.components and not NOT_LOGIC.match(component["master"])]
        if removed:
            raise InputError(f"{eco.path} lacks {len(removed)} cells of {start.path} "
                             f"({', '.join(sorted(removed)[:3])} ...), so it was not built on it")
        self.flops = sorted((name for name in self.new if is_flop(eco, name)), key=natural)
        self.buffers = sorted((name for name in self.new if BUFFER.match(self.new[name])), key=natural)
        self.gates = sorted((name for name in self.new
                             if name not in self.flops and name not in self.buffers), key=natural)
        self.choice = {}
        self.recipes = {}

    # Connectivity of the ECO
    def outputs(self, name):
        pins = [pin for pin, net in self.eco.pins.get(name, {}).items()
                if self.eco.direction(name, pin) == "OUTPUT"]
        if not pins:
            raise InputError(f"{name}: no output pin on a net in {self.eco.path}")
        return pins

    def direct_loads(self, name):
        loads = []
        for pin in self.outputs(name):
            net = self.eco.net_of(name, pin)
            loads += [(inst, other) for inst, other in self.eco.nets[net]
                      if (inst, other) != (name, pin)]
        return loads

    def logic_loads(self, name):
        loads = []
        for inst, pin in self.direct_loads(name):
            if inst in self.buffers:
                loads += self.logic_loads(inst)
            else:
                loads.append((inst, pin))
        return loads

    def drivers(self, name, pins):
        found = []
        for pin in pins:
            net = self.eco.net_of(name, pin)
            if net is None:
                raise InputError(f"{name}: pin {pin} is on no net")
            driver = self.eco.driver(net)
            while driver and driver[0] in self.buffers:
                driver = self.eco.driver(self.eco.net_of(driver[0], "A"))
            if driver is None:
                raise InputError(f"{name}: no driver on {net}")
            found.append(driver)
        return found

    # Places
    def base_place(self, inst, pin, required=True, record=True):
        if inst == "PIN":
            for layout in (self.base, self.start):
                port = layout.ports.get(pin)
                if port and port["x"] is not None:
                    return (port["x"], port["y"])
        elif inst in self.base.components:
            return self.base.center(inst)
        elif self.start is not self.base and inst in self.start.components:
            if record:
                self.from_start.add(inst)
            return self.start.center(inst)
        if required:
            raise InputError(f"{inst} {pin}: in neither {self.base.path} nor {self.start.path}")
        return None

    def spare_place(self, name):
        choice = self.choice.get(name)
        if choice and choice["spares"]:
            return self.base.center(choice["spares"][0])
        return None

    def places(self, loads):
        points = []
        for inst, pin in loads:
            if inst in self.new:
                point = self.spare_place(inst)
                if point is None and inst in self.buffers:
                    points += self.places(self.direct_loads(inst))
                    continue
                if point is None:
                    raise InputError(f"{inst} has no spare yet where it is needed")
                points.append(point)
            else:
                points.append(self.base_place(inst, pin))
        return points

    # Choices
    def serve(self, recipes, points):
        best = None
        for key in self.clusters:
            free = self.free[key]
            for recipe in recipes:
                if any(len(free[cell]) < count for cell, count in recipe.counts.items()):
                    continue
                if recipe.tie_high and not free["tiehi"]:
                    continue
                root = free[recipe.root][0]
                to_box, farthest, total = measure(self.base.center(root), points)
                score = (round(to_box, 3), round(total, 3), len(recipe.cells))
                if best is None or score < best[0]:
                    best = (score, key, recipe, to_box, farthest)
                break
        return best

    def take(self, key, recipe):
        spares = []
        remaining = list(recipe.cells)
        remaining.remove(recipe.root)
        for cell in [recipe.root] + remaining:
            spares.append(self.free[key][cell].pop(0))
        if recipe.tie_high:
            spares.append(self.free[key]["tiehi"][0])
        self.used[key] += [spare for spare in spares if self.spare_kind[spare] != "tiehi"]
        return spares

    def map_flops(self):
        # A flop takes the free spare flop nearest to where the ECO placed
        # it, beside the register whose trees it joined. Its loads and the
        # driver of D are gates that have no spare yet.
        candidates = [name for cluster in self.clusters.values() for name in cluster["free"]
                      if is_flop(self.base, name)]
        for name in self.flops:
            place = self.eco.center(name)
            loads = self.logic_loads(name)
            drivers = self.drivers(name, ["D"])
            choice = {"spares": [], "cluster": None, "recipe": None, "loads": loads,
                      "drivers": drivers, "place": place}
            self.choice[name] = choice
            if not candidates:
                continue
            spare = min(candidates, key=lambda spare: (
                round(manhattan(self.base.center(spare), place), 3), spare))
            candidates.remove(spare)
            key = self.cluster_of[spare]
            self.free[key][self.spare_kind[spare]].remove(spare)
            self.used[key].append(spare)
            choice.update(spares=[spare], cluster=key)

    def map_gates(self):
        # Among the gates whose loads all have their spares, the one nearest
        # to a free spare is served first.
        load_gates = {name: {inst for inst, pin in self.logic_loads(name) if inst in self.gates}
                      for name in self.gates}
        done = set()
        while len(done) < len(self.gates):
            ready = [name for name in self.gates if name not in done and load_gates[name] <= done]
            if not ready:
                raise InputError("the new gates form a loop without a flop")
            offers = [self.offer(name) for name in ready]
            name, offer = min(zip(ready, offers), key=lambda item: (
                item[1]["best"][0] if item[1]["best"] else (-1.0,), item[0]))
            self.commit(name, offer)
            done.add(name)

    def recipes_for(self, name):
        master = self.new[name]
        function = self.functions.get(master)
        if master not in self.recipes:
            recipes = []
            if function is not None:
                recipes = [Recipe(text, self.functions) for text in RECIPES.get(family(master), [])]
            for recipe in recipes:
                recipe.check(function, self.functions)
            self.recipes[master] = recipes
        return function, self.recipes[master]

    def offer(self, name):
        function, recipes = self.recipes_for(name)
        loads = self.logic_loads(name)
        points = self.places(loads)
        best = self.serve(recipes, points) if recipes else None
        return {"function": function, "recipes": recipes, "loads": loads, "best": best}

    def commit(self, name, offer):
        choice = {"spares": [], "cluster": None, "recipe": None, "loads": offer["loads"],
                  "function": offer["function"], "distance": None, "farthest": None}
        self.choice[name] = choice
        if not offer["recipes"]:
            choice["note"] = "GAP, no recipe"
        elif offer["best"] is None:
            choice["note"] = "GAP, no free cells"
        else:
            score, key, recipe, to_box, farthest = offer["best"]
            choice.update(spares=self.take(key, recipe), cluster=key, recipe=recipe,
                          distance=to_box, farthest=farthest,
                          note="GAP" if to_box > self.gap_limit else "")

    def map_buffers(self):
        # A repair buffer takes a spare buf_4 (or two inverters) where one
        # stands within the gap limit of its loads. Otherwise it is left to
        # the routing of the change, which repairs the net as it sees fit.
        waiting = {name: {inst for inst, pin in self.direct_loads(name) if inst in self.buffers}
                   for name in self.buffers}
        done = set()
        while len(done) < len(self.buffers):
            ready = [name for name in self.buffers if name not in done and waiting[name] <= done]
            if not ready:
                raise InputError("the repair buffers form a loop")
            for name in ready:
                function, recipes = self.recipes_for(name)
                loads = self.direct_loads(name)
                points = self.places(loads)
                choice = {"spares": [], "cluster": None, "recipe": None, "loads": loads,
                          "function": function, "distance": None, "farthest": None,
                          "note": "routing repair"}
                best = self.serve(recipes, points)
                if best is not None:
                    score, key, recipe, to_box, farthest = best
                    choice.update(distance=to_box, farthest=farthest)
                    if to_box <= self.gap_limit:
                        choice.update(spares=self.take(key, recipe), cluster=key, recipe=recipe,
                                      note="")
                self.choice[name] = choice
                done.add(name)

    def finish_flops(self, chain_ends):
        taken = set()
        for name in self.flops:
            choice = self.choice[name]
            if not choice["spares"]:
                choice.update(note="GAP, no free spare flop", distance=None, farthest=None)
                continue
            spare = choice["spares"][0]
            place = self.base.center(spare)
            points = self.places(choice["loads"] + choice["drivers"])
            to_box, farthest, total = measure(place, points)
            choice.update(distance=to_box, farthest=farthest,
                          note="GAP" if to_box > self.gap_limit else "",
                          leaves=leaves(self.base, spare))
            best = None
            for chain, last in chain_ends.items():
                if chain in taken:
                    continue
                if last not in self.base.components:
                    raise InputError(f"chain {chain} ends on {last}, which {self.base.path} lacks")
                distance = manhattan(place, self.base.center(last))
                if best is None or distance < best[0]:
                    best = (distance, chain, last)
            if best:
                taken.add(best[1])
                choice["chain"] = best


def read_chain_ends(path):
    ends = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise InputError(f"{path} line {number}: not 'chain position flop': {line.strip()[:60]}")
            chain, position = int(words[0]), int(words[1])
            if chain not in ends or position > ends[chain][0]:
                ends[chain] = (position, words[2])
    if not ends:
        raise InputError(f"{path}: no chains")
    return {chain: flop for chain, (position, flop) in sorted(ends.items())}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value):
    return "-" if value is None else f"{value:.0f}"


def suffixes(choice):
    return ", ".join(spare[len(choice["cluster"]) + 1:] for spare in choice["spares"])


def write_report(path, command, inputs, mapper, gap_limit):
    gates = mapper.gates
    choice = mapper.choice
    mapped = [name for name in gates if choice[name]["spares"]]
    gaps = [name for name in gates + mapper.flops if choice[name]["note"].startswith("GAP")]
    measured = [(choice[name]["distance"], name) for name in gates + mapper.flops
                if choice[name]["distance"] is not None]
    worst = max(measured) if measured else (None, "-")
    buffered = [name for name in mapper.buffers if choice[name]["spares"]]
    repaired = [name for name in mapper.buffers if not choice[name]["spares"]]
    used_total = sum(len(spares) for spares in mapper.used.values())

    lines = [
        ".. " + "=" * 75,
        f".. {os.path.basename(path)} : an ECO's new cells on the base's spare cells",
        ".. " + "=" * 75,
        "",
        f".. Generated by ``{command}``",
    ]
    for label, layout in inputs:
        lines.append(f".. {label}: {layout}")
    lines += [".. Edit the generator, not this file.", ""]

    lines += paragraph(
        f"The ECO adds {len(gates)} logic gates, {len(mapper.flops)} flops and "
        f"{len(mapper.buffers)} repair buffers to its start layout. Each is mapped below onto "
        "the spare cells of the base, greedily and with every spare used once. A gate is "
        "served by the nearest cluster that has the free cells of one of its recipes, which "
        "build the gate's Liberty function from the cluster's cells and were checked against "
        "it for every input value. Loads reached through a repair buffer of the ECO count as "
        "the gate's own. A load that the ECO adds stands where its own spare stands. Fillers, "
        "decoupling cells and antenna diodes are left out.")
    lines += paragraph(
        "Distances are Manhattan, in um, between cell centres. The distance to the loads is "
        "taken from the spare that drives the output to the box round the loads, and is zero "
        "where it stands among them. The farthest load is given beside it. A cell more than "
        f"{gap_limit:.0f} um from its loads, or one that no cluster can serve, is a gap.")

    lines += paragraph(f"The {len(gates)} gates and their spares are listed below.")
    rows = []
    for name in gates:
        item = choice[name]
        rows.append([literal(name), mapper.new[name].replace("sg13g2_", ""),
                     literal(f"{item['function'].output} = {item['function'].text}")
                     if item["function"] else "-",
                     item["cluster"] or "-", suffixes(item) if item["spares"] else "-",
                     len(item["loads"]), number(item["distance"]), number(item["farthest"]),
                     item["note"] or "ok"])
    lines += rst_table(["Gate", "Cell", "Function", "Cluster", "Spare cells", "Loads", "To loads",
                        "Farthest", "Result"], rows)
    lines += [""]

    if mapper.buffers:
        lines += paragraph(
            f"The {len(mapper.buffers)} repair buffers are mapped onto a spare buf_4, or two "
            "inverters, where one stands within the gap limit of their loads, and are otherwise "
            "left to the routing repair of the change.")
        rows = []
        for name in mapper.buffers:
            item = choice[name]
            rows.append([literal(name), mapper.new[name].replace("sg13g2_", ""),
                         item["cluster"] or "-", suffixes(item) if item["spares"] else "-",
                         len(item["loads"]), number(item["distance"]),
                         "spare" if item["spares"] else "routing repair"])
        lines += rst_table(["Buffer", "Cell", "Cluster", "Spare cells", "Loads", "To loads",
                            "Served by"], rows)
        lines += [""]

    lines += paragraph(
        f"The {len(mapper.flops)} flops of the ECO take the spare flops below. Their distance "
        "is to the box round their loads and the driver of D. Each would end the scan chain "
        "whose last flop is nearest, one flop to a chain.")
    rows = []
    for name in mapper.flops:
        item = choice[name]
        chain = item.get("chain")
        rows.append([literal(name), item["spares"][0] if item["spares"] else "-",
                     len(item.get("loads", [])) + len(item.get("drivers", [])),
                     number(item["distance"]), number(item["farthest"]),
                     chain[1] if chain else "-", literal(chain[2]) if chain else "-",
                     number(chain[0]) if chain else "-", item["note"] or "ok"])
    lines += rst_table(["Flop", "Spare flop", "Pins", "To pins", "Farthest", "Chain",
                        "Chain's last flop", "To last flop", "Result"], rows)
    lines += [""]

    lines += paragraph("The spare flops already have the clock, reset and scan-enable leaves "
                       "below, each given as its driving instance and net.")
    rows = []
    for name in mapper.flops:
        found = choice[name].get("leaves")
        if not found:
            continue
        rows.append([choice[name]["spares"][0]] +
                    [f"{literal(found[pin]['driver'])} ({literal(found[pin]['net'])})"
                     for pin in ("CLK", "RESET_B", "SCE")])
    lines += rst_table(["Spare flop", "Clock leaf", "Reset leaf", "Scan-enable leaf"], rows)
    lines += [""]

    lines += paragraph(f"The mapping uses {used_total} spare cells of "
                       f"{len(mapper.used)} clusters, tie-high cells aside.")
    rows = []
    for key in mapper.clusters:
        if key not in mapper.used:
            continue
        served = [name for name in mapper.new if choice.get(name, {}).get("cluster") == key]
        rows.append([key, len(mapper.used[key]),
                     ", ".join(literal(name) for name in sorted(served, key=natural))])
    lines += rst_table(["Cluster", "Cells used", "Serves"], rows)
    lines += [""]

    if mapper.from_start:
        count = len(mapper.from_start)
        lines += paragraph(
            f"{count} {'load is' if count == 1 else 'loads are'} not in the base, so "
            f"{'its place was' if count == 1 else 'their places were'} taken from the ECO's "
            "start layout: " + ", ".join(literal(name) for name in sorted(mapper.from_start))
            + ".")

    summary = [
        f"gates mapped {len(mapped)} of {len(gates)}",
        f"flops mapped {sum(1 for name in mapper.flops if choice[name]['spares'])} of {len(mapper.flops)}",
        f"repair buffers on spares {len(buffered)}, left to routing repair {len(repaired)}",
        f"spares used {used_total} in {len(mapper.used)} clusters: "
        + ", ".join(f"{key} {len(mapper.used[key])}" for key in mapper.clusters if key in mapper.used),
        f"worst distance {number(worst[0])} um ({worst[1]})",
        f"gaps {len(gaps)}" + (": " + ", ".join(gaps) if gaps else ""),
    ]
    lines += ["In short:", ""] + [f"* {line}" for line in summary] + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return summary, gaps


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Maps an ECO's new cells onto the spare cells of a base.")
    parser.add_argument("base", metavar="BASE_DEF", help="final DEF of the base, with its spares")
    parser.add_argument("eco", metavar="ECO_DEF", help="final DEF of the ECO level")
    parser.add_argument("order", metavar="CHAIN_ORDER", help="scan_chains.order of the base")
    parser.add_argument("--eco-start", help="DEF that the ECO started from (default: BASE_DEF)")
    parser.add_argument("--output", required=True, help="report to write (reStructuredText)")
    parser.add_argument("--gap-limit", type=float, default=GAP_LIMIT, help="um")
    parser.add_argument("--fail-on-gap", action="store_true")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's)")
    parser.add_argument("--liberty", default=platform_file("lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()

    # Inputs
    try:
        for path in [args.base, args.eco, args.order, args.liberty, args.eco_start]:
            if path is not None:
                need(path)
        masters = read_lefs(args.lef or default_lefs())
        base = Layout(args.base, masters)
        eco = Layout(args.eco, masters)
        start = Layout(args.eco_start, masters, nets=False) if args.eco_start else base
        chain_ends = read_chain_ends(args.order)

        spare_names = {"sg13g2_" + cell for texts in RECIPES.values() for text in texts
                       for cell in re.findall(r"(\w+)\(", text)}
        spare_names |= {f"sg13g2_{kind}_1" for kind in RECIPES}
        new_names = {component["master"] for name, component in eco.components.items()
                     if name not in start.components and not NOT_LOGIC.match(component["master"])
                     and not is_flop(eco, name)}
        library = read_liberty(args.liberty, spare_names | new_names)
        functions = {name: Function(name, library[name]) for name in spare_names}
        check_recipes(functions)

        # A new cell without a plain function is reported as a gap.
        for name in new_names - spare_names:
            try:
                functions[name] = Function(name, library[name])
            except InputError as error:
                print(f"note: {error}")

        # Mapping
        mapper = Mapper(base, eco, start, functions, args.gap_limit)
        mapper.map_flops()
        mapper.map_gates()
        mapper.map_buffers()
        mapper.finish_flops(chain_ends)

        # Report
        command = "python3 scripts/eco_spare_map.py " + " ".join(
            [args.base, args.eco, args.order]
            + (["--eco-start", args.eco_start] if args.eco_start else [])
            + (["--gap-limit", f"{args.gap_limit:g}"] if args.gap_limit != GAP_LIMIT else [])
            + ["--output", args.output])
        inputs = [("base", f"{args.base}, sha256 {digest(args.base)}"),
                  ("ECO", f"{args.eco}, sha256 {digest(args.eco)}"),
                  ("chain order", args.order)]
        if args.eco_start:
            inputs.append(("ECO start", f"{args.eco_start}, sha256 {digest(args.eco_start)}"))
        summary, gaps = write_report(args.output, command, inputs, mapper, args.gap_limit)
    except (InputError, OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print(f"ECO SPARE MAP ERROR: {error}")
        return 2

    for line in summary:
        print(line)
    print(f"ECO SPARE MAP {'GAPS' if gaps else 'DONE'}: report in {args.output}")
    return 1 if gaps and args.fail_on_gap else 0


if __name__ == "__main__":
    sys.exit(main())
