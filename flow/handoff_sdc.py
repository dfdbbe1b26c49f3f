#!/usr/bin/env python3
import argparse
import math
import re
import sys

ENV_BLOCK = re.compile(r'^if \{(!?)\[info exists ::env\((\w+)\)\]\} \{$')
SET_LINE = re.compile(r'^set (\w+) (.+)$')
EXPR = re.compile(r'^\[expr \{(.+)\}\]$')
ARRIVAL = re.compile(r'^\[at_mean_arrival (\w+)\]$')
DELAY = re.compile(r'\{\*\}\$(\w+) -(max|min) (\[expr \{[^}]*\}\]|\$\w+|-?[\d.]+)')
LEFTOVERS = ('::env', '/opt/', 'at_mean_arrival', 'mean_clock_arrival', 'reference_pin',
             'clock_tree_built', '{*}$')


def number(value):
    return f"{value:.2f}".rstrip('0').rstrip('.')


class Generator:
    def __init__(self, env, arrivals, corner):
        self.env = env
        self.arrivals = arrivals
        self.corner = corner
        self.values = {}
        self.sides = {}
        self.out = []

    def evaluate(self, text):
        text = text.strip()
        match = EXPR.match(text)
        if match:
            text = match.group(1)
        text = re.sub(r'\$(\w+)', lambda name: repr(self.values[name.group(1)]), text)
        if not re.fullmatch(r'(?:ceil|[\d.\s+\-*/()])+', text):
            raise ValueError(text)
        return float(eval(text, {'__builtins__': {}}, {'ceil': math.ceil}))

    def resolve_delay(self, command, match):
        side, bound, value = match.groups()
        clock = self.sides[side]
        arrival = self.arrivals[clock]
        if command == 'set_input_delay':
            delay = self.evaluate(value) + (arrival['late'] if bound == 'max' else arrival['early'])
        elif command == 'set_output_delay':
            delay = self.evaluate(value) - (arrival['early'] if bound == 'max' else arrival['late'])
        else:
            raise SystemExit(f'{command} with a clock arrival')
        return f'-clock {clock} -{bound} {number(delay)}'

    def line(self, text, from_env=False):
        text = re.sub(r'\$::env\((\w+)\)', lambda name: self.env[name.group(1)], text)
        if re.match(r'^source /opt/signoff/', text):
            return
        match = SET_LINE.match(text)
        if match:
            name, value = match.groups()
            arrival = ARRIVAL.match(value)
            if arrival:
                clock = arrival.group(1)
                times = self.arrivals[clock]
                if not self.sides:
                    self.out += ['# Delays are given from the clock ports. Input delays add the late (max) or early',
                                 '# (min) arrival at the register nearest the mean, output delays take off the',
                                 '# early (max) or late (min) one.']
                self.sides[name] = clock
                self.out += [f'# {clock} reaches its registers {number(times["mean"])} ps after its port on average '
                             f'at the {self.corner} corner, and the register',
                             f'# nearest that mean ({times["reference"]}) {number(times["early"])} ps early '
                             f'and {number(times["late"])} ps late.']
                return
            try:
                self.values[name] = self.evaluate(value)
            except (KeyError, ValueError, SyntaxError):
                pass
            # an override from the environment replaces the default set just before it
            if from_env:
                last = next((index for index in range(len(self.out) - 1, -1, -1) if self.out[index].strip()), None)
                if last is not None and self.out[last].startswith(f'set {name} '):
                    self.out[last] = text
                    return
        command = text.split()[0] if text.strip() else ''
        self.out.append(DELAY.sub(lambda match: self.resolve_delay(command, match), text))

    def lines(self, lines, from_env=False):
        index = 0
        while index < len(lines):
            text = lines[index]
            match = ENV_BLOCK.match(text)
            if not match:
                self.line(text, from_env)
                index += 1
                continue
            end = lines.index('}', index)
            wanted = (match.group(2) in self.env) != (match.group(1) == '!')
            if wanted:
                self.lines([body[2:] if body.startswith('  ') else body for body in lines[index + 1:end]], True)
            else:
                while self.out and self.out[-1].startswith('#'):
                    self.out.pop()
            index = end + 1

    def finish(self):
        clocks = [index for index, text in enumerate(self.out) if text.startswith('create_clock ')]
        if not clocks:
            raise SystemExit('no create_clock in the constraints')
        self.out.insert(clocks[-1] + 1, 'set_propagated_clock [all_clocks]')
        while self.out and not self.out[0].strip():
            self.out.pop(0)
        while self.out and not self.out[-1].strip():
            self.out.pop()
        for text in self.out:
            if not text.startswith('#') and any(word in text for word in LEFTOVERS):
                raise SystemExit(f'left unresolved: {text}')


def main():
    parser = argparse.ArgumentParser(description='Hand-off SDC of one mode and corner, with the port '
                                                 'delays resolved against the measured clock arrivals.')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--arrivals', required=True,
                        help='lines of clock, mean, early and late arrival in ps, and the register nearest the mean')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--env', action='append', default=[], metavar='NAME=VALUE',
                        help='environment variable as the constraints should see it')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    env = dict(item.split('=', 1) for item in args.env)
    with open(args.arrivals) as stream:
        arrivals = {}
        for line in stream:
            if line.strip():
                clock, mean, early, late, reference = line.split()
                arrivals[clock] = {'mean': float(mean), 'early': float(early), 'late': float(late),
                                   'reference': reference}
    with open(args.sdc) as stream:
        source = stream.read().splitlines()

    generator = Generator(env, arrivals, args.corner)
    generator.lines(source)
    generator.finish()
    header = f'# Generated by flow/handoff_sdc.py from {args.sdc} for the {args.corner} corner; edit the source, not this file.'
    with open(args.out, 'w') as stream:
        stream.write('\n'.join([header, ''] + generator.out) + '\n')


if __name__ == '__main__':
    sys.exit(main())
