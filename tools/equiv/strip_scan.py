import argparse
import re
import sys


def fail(message):
    sys.exit(f"strip_scan: {message}")


# escaped names may hold parentheses
def closing(text, start):
    depth = 1
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    fail("unbalanced parentheses")


def pin_width(boxes, module, pin):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?;(.*?)\bendmodule", boxes, re.S)
    if not header:
        fail(f"no box {module}")
    declaration = re.search(r"\binput\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", header.group(1))
    if not declaration:
        fail(f"box {module} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def remove_port(header, body, port):
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        fail(f"no port {port}")
    names.remove(port)

    # the port is kept as a net, so that its drivers stay connected
    declaration = re.compile(r"^(\s*)output\s*(?:wire\s*)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(body):
        fail(f"no output declaration of {port}")
    if re.search(r"^\s*wire\s*(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body, count=1)
    return ",\n    ".join(names), body


def tie_pin(body, module, pin, width):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    count = 0
    position = 0
    while True:
        match = instance.search(body, position)
        if not match:
            break
        end = closing(body, match.end())
        connections = body[match.end():end]
        connection = re.search(r"\." + re.escape(pin) + r"\s*\(", connections)
        if connection:
            value_end = closing(connections, connection.end())
            connections = connections[:connection.end()] + f"{width}'b0" + connections[value_end:]
        else:
            connections = connections.rstrip() + f",\n    .{pin}({width}'b0)"
        body = body[:match.end()] + connections + body[end:]
        position = match.end() + len(connections)
        count += 1
    if count == 0:
        fail(f"no instance of {module}")
    return body, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    parser.add_argument("--remove", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="MODULE/PIN")
    parser.add_argument("--boxes")
    options = parser.parse_args()

    text = open(options.source).read()
    module = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not module:
        fail(f"{options.source} has no module {options.top}")
    end = text.find("endmodule", module.end())
    header = module.group(1)
    body = text[module.end():end]

    for port in options.remove:
        header, body = remove_port(header, body, port)

    boxes = open(options.boxes).read() if options.tie else ""
    for item in options.tie:
        box, pin = item.split("/")
        body, count = tie_pin(body, box, pin, pin_width(boxes, box, pin))
        print(f"strip_scan: {pin} of {count} {box} instances tied to 0")

    with open(options.target, "w") as output:
        output.write(text[:module.start()] + f"module {options.top} ({header});" + body + text[end:])


main()
