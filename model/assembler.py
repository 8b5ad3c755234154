#!/usr/bin/env python3
# Vertex program assembler

import argparse
import pathlib
import re
import sys

import vshader_model as model
from vshader_model import Instruction

OPERAND_PORTS = {
    "NOP": "",
    "MOV": "a",
    "ADD": "ac",
    "MUL": "ab",
    "MAD": "abc",
    "MAC": "ab",
    "DP4": "ab",
    "DP3": "ab",
    "RCP": "a",
    "RSQ": "a",
}
SOURCE_PATTERN = re.compile(r"^(-?)(?:([tic])(\d+)|(zero))(?:\.([xyzw]+))?$")
DESTINATION_PATTERN = re.compile(r"^([to])(\d+)(?:\.([xyzw]+|none))?$")
SOURCE_TYPES = {"t": model.TEMP, "i": model.INPUT, "c": model.CONST}


class AssemblyError(Exception):
    pass


# Operand parsing

def parse_mask(text):
    if text is None:
        return 0xF
    if text == "none":
        return 0
    mask = 0
    position = -1
    for letter in text:
        lane = model.COMPONENTS.index(letter)
        if lane <= position:
            raise AssemblyError(f"write mask .{text} must list components once, in xyzw order")
        position = lane
        mask |= 1 << lane
    return mask


def parse_swizzle(text):
    if text is None:
        return model.IDENTITY_SWIZZLE
    if len(text) == 1:
        text = text * 4
    if len(text) != 4:
        raise AssemblyError(f"swizzle .{text} must have one or four components")
    swizzle = 0
    for lane, letter in enumerate(text):
        swizzle |= model.COMPONENTS.index(letter) << (2 * lane)
    return swizzle


def parse_destination(text, instruction):
    match = DESTINATION_PATTERN.match(text)
    if not match:
        raise AssemblyError(f"bad destination '{text}'")
    kind, index, mask = match.groups()
    index = int(index)
    if index > 7:
        raise AssemblyError(f"destination index {index} does not fit 3 bits")
    instruction.dst_type = model.DST_OUTPUT if kind == "o" else model.DST_TEMP
    instruction.dst_index = index
    instruction.mask = parse_mask(mask)


def parse_source(text, port, instruction, rows):
    match = SOURCE_PATTERN.match(text)
    if not match:
        raise AssemblyError(f"bad source '{text}'")
    negate, kind, index, zero, swizzle = match.groups()
    if port == "c" and swizzle is not None:
        raise AssemblyError(f"addend '{text}' cannot take a swizzle")
    if zero:
        source_type, index = model.ZERO, 0
    elif kind == "c":
        source_type = model.CONST
        rows.add(int(index))
        index = 0
    else:
        source_type = SOURCE_TYPES[kind]
        index = int(index)
        if index > 15:
            raise AssemblyError(f"source index {index} does not fit 4 bits")
    setattr(instruction, port + "_type", source_type)
    setattr(instruction, port + "_index", index)
    setattr(instruction, port + "_negate", int(bool(negate)))
    if port != "c":
        setattr(instruction, port + "_swizzle", parse_swizzle(swizzle))


# Line assembly

def parse_options(text, instruction):
    words = text.split()
    while words:
        word = words.pop(0).lower()
        if word == "end":
            instruction.end = 1
        elif word == "scale" and words:
            scale = int(words.pop(0), 0)
            if not 0 <= scale <= 3:
                raise AssemblyError(f"scale {scale} is outside 0 to 3")
            instruction.scale = scale
        else:
            raise AssemblyError(f"unknown option '{word}'")


def assemble_line(text):
    body, _, options = text.partition(";")
    parts = body.split(None, 1)
    mnemonic = parts[0].upper()
    operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []

    if mnemonic == ".WORD":
        if len(operands) != 1 or options.strip():
            raise AssemblyError(".word takes one value and no options")
        word = int(operands[0], 0)
        if not 0 <= word < (1 << 64):
            raise AssemblyError(f".word value {operands[0]} does not fit 64 bits")
        return word

    instruction = Instruction()
    parse_options(options, instruction)

    if mnemonic in ("LOOP", "ENDLOOP"):
        instruction.opcode = model.LOOP if mnemonic == "LOOP" else model.ENDLOOP
        expected = 1 if mnemonic == "LOOP" else 0
        if len(operands) != expected:
            raise AssemblyError(f"{mnemonic} takes {expected} operand(s)")
        if operands:
            count = int(operands[0], 0)
            if not 0 <= count <= 255:
                raise AssemblyError(f"loop count {count} is outside 0 to 255")
            instruction.const_index = count
        return model.encode(instruction)

    if mnemonic not in OPERAND_PORTS:
        raise AssemblyError(f"unknown mnemonic '{parts[0]}'")
    instruction.opcode = model.OPCODE_NAMES.index(mnemonic)
    ports = OPERAND_PORTS[mnemonic]

    # Unused ports read the zero vector
    for port in "abc":
        setattr(instruction, port + "_type", model.ZERO)

    if mnemonic == "NOP":
        if operands:
            raise AssemblyError("NOP takes no operands")
        for port in "abc":
            setattr(instruction, port + "_type", model.TEMP)
        return model.encode(instruction)

    if len(operands) != len(ports) + 1:
        raise AssemblyError(f"{mnemonic} takes {len(ports) + 1} operands")
    parse_destination(operands[0], instruction)
    rows = set()
    for port, text in zip(ports, operands[1:]):
        parse_source(text, port, instruction, rows)
    if len(rows) > 1:
        raise AssemblyError("an instruction can name only one constant row")
    if rows:
        row = rows.pop()
        if row > 255:
            raise AssemblyError(f"constant row {row} is outside 0 to 255")
        instruction.const_index = row
    return model.encode(instruction)


def assemble(text):
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        try:
            words.append(assemble_line(line))
        except (AssemblyError, ValueError) as error:
            raise AssemblyError(f"line {number}: {error}") from None
    if len(words) > model.CODE_DEPTH:
        raise AssemblyError(f"program has {len(words)} instructions, the code memory holds 256")
    return words


# Disassembly

def format_swizzle(swizzle):
    return "".join(model.COMPONENTS[select] for select in model.swizzle_selects(swizzle))


def format_source(instruction, port):
    kind = getattr(instruction, port + "_type")
    index = getattr(instruction, port + "_index")
    names = {model.TEMP: f"t{index}", model.INPUT: f"i{index}",
             model.CONST: f"c{instruction.const_index}", model.ZERO: "zero"}
    text = names[kind]
    swizzle = getattr(instruction, port + "_swizzle", model.IDENTITY_SWIZZLE)
    if port != "c" and swizzle != model.IDENTITY_SWIZZLE:
        text += "." + format_swizzle(swizzle)
    if getattr(instruction, port + "_negate"):
        text = "-" + text
    return text


def format_destination(instruction):
    text = f"{'to'[instruction.dst_type]}{instruction.dst_index}"
    if instruction.mask == 0:
        return text + ".none"
    if instruction.mask != 0xF:
        text += "." + "".join(letter for lane, letter in enumerate(model.COMPONENTS)
                              if (instruction.mask >> lane) & 1)
    return text


def format_instruction(instruction):
    opcode = instruction.opcode
    if opcode >= len(model.OPCODE_NAMES):
        return None
    mnemonic = model.OPCODE_NAMES[opcode]
    if opcode == model.LOOP:
        text = f"LOOP {instruction.const_index}"
    elif opcode in (model.ENDLOOP, model.NOP):
        text = mnemonic
    else:
        operands = [format_destination(instruction)]
        operands += [format_source(instruction, port) for port in OPERAND_PORTS[mnemonic]]
        text = f"{mnemonic:<4} " + ", ".join(operands)
    options = []
    if instruction.scale:
        options.append(f"scale {instruction.scale}")
    if instruction.end:
        options.append("end")
    if options:
        text += " ; " + " ".join(options)
    return text


def disassemble_word(word):
    """Return the source line, or a .word line when no source line encodes to the word."""
    text = format_instruction(model.decode(word))
    if text is not None:
        try:
            if assemble_line(text) == word:
                return text
        except AssemblyError:
            pass
    return f".word 0x{word:016x}"


def disassemble(words):
    last = max((address for address, word in enumerate(words) if word), default=-1)
    return "".join(disassemble_word(word) + "\n" for word in words[:last + 1])


# Command line

def read_code_hex(path):
    words = model.read_hex(path)
    if len(words) > model.CODE_DEPTH:
        raise AssemblyError(f"{path} holds more than 256 instructions")
    return words


def write_code_hex(words, path):
    lines = [model.HEX_HEADER]
    lines += [f"{word:016x}" for word in words + [0] * (model.CODE_DEPTH - len(words))]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Assemble, disassemble or check a vertex program.")
    commands = parser.add_subparsers(dest="command", required=True)
    assemble_command = commands.add_parser("asm", help="assemble a source file to code.hex")
    assemble_command.add_argument("source", type=pathlib.Path)
    assemble_command.add_argument("-o", "--output", type=pathlib.Path, required=True)
    disassemble_command = commands.add_parser("dis", help="disassemble a code.hex file")
    disassemble_command.add_argument("code", type=pathlib.Path)
    check_command = commands.add_parser("check", help="check a source file against the rules")
    check_command.add_argument("source", type=pathlib.Path)
    check_command.add_argument("--in-count", type=int, required=True)
    check_command.add_argument("--out-count", type=int, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "asm":
            write_code_hex(assemble(arguments.source.read_text()), arguments.output)
            return 0
        if arguments.command == "dis":
            sys.stdout.write(disassemble(read_code_hex(arguments.code)))
            return 0
        words = assemble(arguments.source.read_text())
    except AssemblyError as error:
        print(f"{arguments.source if arguments.command != 'dis' else arguments.code}: {error}")
        return 1

    code = [model.decode(word) for word in words + [0] * (model.CODE_DEPTH - len(words))]
    errors = model.check_program(code, arguments.in_count, arguments.out_count)
    for error in errors:
        print(f"{arguments.source}: {error}")
    if not errors:
        print(f"{arguments.source}: program is legal")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
