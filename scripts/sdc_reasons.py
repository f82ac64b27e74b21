#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdc_reasons.py : reasons of the constraints for a written SDC
# ------------------------------------------------------------------------------

import argparse
import re
import sys

EXCEPTIONS = {'set_case_analysis', 'set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path',
              'set_disable_timing', 'set_clock_groups'}
OBJECT_OPTIONS = {'-from', '-to', '-through', '-rise_from', '-fall_from', '-rise_to', '-fall_to',
                  '-rise_through', '-fall_through', '-group'}
QUERY = re.compile(r'\[get_\w+\s+(?:-\S+\s+)*(\{[^}]*\}|[^\]\s]+)\s*\]')
VARIABLE = re.compile(r'\$(\w+)')


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def split_words(text):
    """Words of one Tcl command, with brackets and braces kept whole."""
    words, word, depth = [], '', 0
    for char in text:
        if char in '[{':
            depth += 1
        elif char in ']}':
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ''
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_commands(path):
    """(reason, words, lines, before) of each command. The reason is the
    section's note, the comment lines right under its ruled title, and the
    comment right above the command, or else the one of the command just above
    it in the same block. before holds the blank and comment lines above it."""
    commands = []
    comment, block_comment, note, section_note = [], [], [], []
    rules, buffer, lines, before = 0, '', [], []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            stripped = line.strip()
            if not buffer:
                if stripped.startswith('#') or not stripped:
                    before.append(line)
                if re.fullmatch(r'#\s*[-#=]{8,}', stripped):
                    rules += 1
                    note = []
                    continue
                if stripped.startswith('#'):
                    comment.append(stripped)
                    if rules >= 2:
                        note.append(stripped)
                    continue
                if not stripped:
                    if rules >= 2:
                        section_note = note
                    comment, block_comment, note, rules = [], [], [], 0
                    continue
            buffer += ' ' + stripped.rstrip('\\')
            lines.append(line)
            depth = buffer.count('[') + buffer.count('{') - buffer.count(']') - buffer.count('}')
            if stripped.endswith('\\') or depth > 0:
                continue
            if rules < 2:
                block_comment = comment or block_comment
            reason = (tuple(section_note), tuple(block_comment)) if block_comment else None
            commands.append((reason, split_words(buffer), lines, before))
            comment, buffer, lines, before = [], '', [], []
    if buffer:
        raise ValueError(f'{path} ends inside a command')
    return commands, before


def names(word, variables):
    found = []
    for match in QUERY.finditer(word):
        found += match.group(1).strip('{}').split()
    for match in VARIABLE.finditer(word):
        found += variables.get(match.group(1), [])
    return found


def shape(words, variables):
    """Command name, its flags and the objects under each option."""
    flags, objects = set(), {}
    index = 1
    while index < len(words):
        word = words[index]
        if word in OBJECT_OPTIONS and index + 1 < len(words):
            objects.setdefault(word, []).extend(names(words[index + 1], variables))
            index += 2
            continue
        if re.fullmatch(r'-[a-z_]+', word):
            flags.add(word)
        elif word.startswith(('[', '$', '{*}')):
            objects.setdefault('', []).extend(names(word, variables))
        index += 1
    return words[0], flags, objects


def pattern(text):
    return re.compile(''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char) for char in text))


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------

def read_source(path):
    """Every constraint of the source file that has a reason, as (name, flags, patterns, reason)."""
    variables, sources = {}, []
    commands, _ = read_commands(path)
    for reason, words, _, _ in commands:
        if words[0] == 'set' and len(words) == 3:
            variables[words[1]] = names(words[2], variables)
            continue
        name, flags, objects = shape(words, variables)
        patterns = {key: [pattern(item) for item in values] for key, values in objects.items()}
        if reason:
            sources.append((name, flags, patterns, reason))
    return sources


def reasons(command, sources):
    name, flags, objects = command
    found = []
    for source_name, source_flags, patterns, reason in sources:
        if source_name != name or source_flags != flags or set(patterns) != set(objects):
            continue
        if all(any(item.fullmatch(value) for item in patterns[key] for value in values)
               for key, values in objects.items()):
            if reason not in found:
                found.append(reason)
    return found


def main():
    parser = argparse.ArgumentParser(description='Put the reasons of the source constraints into a written SDC')
    parser.add_argument('--written', required=True, help='SDC written by the timer')
    parser.add_argument('--source', required=True, help='the mode file that the timer read')
    parser.add_argument('--title', required=True, help='first comment line of the result')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        sources = read_source(arguments.source)
        written, ending = read_commands(arguments.written)
    except (OSError, ValueError) as error:
        print(f'sdc reasons: FAIL {error}')
        return 1

    out = [f'# {arguments.title}', f'# Each comment is the reason given in {arguments.source}.', '']
    missing, notes = [], set()
    carried = 0
    previous = None
    for _, words, lines, before in written:
        out += before
        found = reasons(shape(words, {}), sources)
        if words[0] in EXCEPTIONS and not found:
            missing.append(' '.join(words))
        if found and found != previous:
            for note, comment in found:
                if note not in notes:
                    out += note
                    notes.add(note)
                out += comment
            carried += 1
        previous = found
        out += lines
    out += ending

    for command in missing:
        print(f'sdc reasons: FAIL no reason for {command[:160]}')
    if missing:
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    exceptions = sum(1 for _, words, _, _ in written if words[0] in EXCEPTIONS)
    print(f'sdc reasons: {exceptions} exceptions, {carried} reasons carried into {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
