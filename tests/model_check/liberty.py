# ============================================================================
# liberty.py -- minimal Liberty group reader for the block's models
# ============================================================================
import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = []
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.args[:1] == [name])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """The library group, with each group's span in the text."""
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().startswith("/*")]
    stack = []
    root = None
    index = 0
    while index < len(tokens):
        word, start, _ = tokens[index]
        if word == "}":
            group = stack.pop()
            group.end = tokens[index][2]
            if not stack:
                root = group
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while tokens[index][0] != ";":
                value.append(unquote(tokens[index][0]))
                index += 1
            if stack:
                stack[-1].attributes[word] = " ".join(value)
            index += 1
            continue
        if following == "(":
            close = index + 2
            args = []
            while tokens[close][0] != ")":
                if tokens[close][0] != ",":
                    args.append(unquote(tokens[close][0]))
                close += 1
            after = tokens[close + 1][0] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(word, args, start)
                if stack:
                    stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                if stack:
                    stack[-1].complex.append((word, args))
                index = close + 2 if after == ";" else close + 1
            continue
        raise ValueError(f"unexpected Liberty token {word!r} at offset {start}")
    if root is None or stack:
        raise ValueError("unbalanced Liberty groups")
    return root


def numbers(group):
    """The values of a table group as floats, row after row."""
    for name, args in group.complex:
        if name == "values":
            return [float(value) for arg in args for value in arg.split(",")]
    return []
