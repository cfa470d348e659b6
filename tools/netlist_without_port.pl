#!/usr/bin/perl
# The port leaves MODULE's header and its declaration becomes a wire, so its drivers stay in place.
use strict;
use warnings;

my ($module, $port, $file) = @ARGV;
local $/;
open(my $in, '<', $file) or die "cannot read $file: $!\n";
my $text = <$in>;

my $headers = ($text =~ s{^(\s*module\s+\Q$module\E\s*\()(.*?)(\);)}{
    my ($head, $ports, $tail) = ($1, $2, $3);
    $ports =~ s/\s*,\s*\Q$port\E\b// or $ports =~ s/\b\Q$port\E\s*,\s*// or die "$port is not a port of $module\n";
    "$head$ports$tail"
}mse);
die "module $module not found in $file\n" unless $headers;

my $declarations = ($text =~ s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)}{$1wire$2}mg);
die "output $port not declared in $file\n" unless $declarations == 1;

print $text;
