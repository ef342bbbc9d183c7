import re
from dataclasses import dataclass, field

from layout import CheckError, open_text

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "wand", "wor", "parameter", "localparam", "specify", "defparam", "timeunit", "timeprecision"}


@dataclass
class Module:
    name: str
    instances: list = field(default_factory=list)


def read_netlist(path):
    with open_text(path) as text:
        words = TOKEN.findall(COMMENTS.sub(" ", text.read()))
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        module = Module(words[index + 1])
        modules[module.name] = module
        index = words.index(";", index) + 1
        while words[index] != "endmodule":
            end = statement_end(words, index)
            head = words[index]
            if head not in KEYWORDS and not head.startswith("`"):
                name_at = index + 1
                if words[name_at] == "#":
                    name_at = matching(words, name_at + 1) + 1
                module.instances.append((head, words[name_at].lstrip("\\")))
            index = end + 1
        index += 1
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def matching(words, open_at):
    depth = 0
    for index in range(open_at, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses in the netlist")


def statement_end(words, index):
    depth = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == ";" and depth == 0:
            return index
        elif word == "endmodule":
            raise CheckError("a statement runs into endmodule")
        index += 1
    raise CheckError("the netlist ends inside a statement")


def leaf_cells(modules, top):
    if top not in modules:
        raise CheckError(f"the netlist has no module {top}")
    counts = {}

    def expand(name, times, path):
        if name in path:
            raise CheckError(f"module {name} instantiates itself")
        for master, _ in modules[name].instances:
            if master in modules:
                expand(master, times, path + (name,))
            else:
                counts[master] = counts.get(master, 0) + times

    expand(top, 1, ())
    return counts
