/* Shad-ILD length function and block stream in C, a second implementation of model/ild_model.py. */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define WINDOW 15

enum status { STATUS_OK, STATUS_LONG, STATUS_INCOMPLETE };

enum imm_class { IMM_IZ = 1, IMM_IV = 2, IMM_MOFFS = 4 };

struct window {
	const unsigned char *bytes;
	unsigned valid_mask;
};

struct shape {
	int run;
	int any66;
	int any67;
	int rex_w;
	int vex;
	int map;
	int opcode;
	int modrm;
	int relative;
	int need;
	int displacement;
	int immediate;
};

struct decode {
	enum status status;
	int length;
	int need;
	int predecode;
	int imm_class;
};

/* byte tables, bit per opcode */
struct byte_table {
	unsigned long long bits[4];
};

static struct byte_table legacy_prefixes;
static struct byte_table one_byte_modrm;
static struct byte_table one_byte_iz;
static struct byte_table one_byte_ib;
static struct byte_table one_byte_branch;
static struct byte_table map1_no_modrm;
static struct byte_table map1_ib;
static struct byte_table vex_map1_ib;

static void table_add(struct byte_table *table, int first, int last)
{
	int value;

	for (value = first; value <= last; value++)
		table->bits[value >> 6] |= 1ULL << (value & 63);
}

static int table_has(const struct byte_table *table, int value)
{
	return (table->bits[value >> 6] >> (value & 63)) & 1;
}

static void table_list(struct byte_table *table, const int *values, int count)
{
	int i;

	for (i = 0; i < count; i++)
		table_add(table, values[i], values[i]);
}

static void tables_init(void)
{
	static const int legacy[] = { 0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67 };
	static const int modrm_singles[] = { 0x63, 0x69, 0x6B, 0x80, 0x81, 0x83, 0xC0, 0xC1, 0xC6, 0xC7,
					     0xF6, 0xF7, 0xFE, 0xFF };
	static const int iz[] = { 0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69, 0x81, 0xA9 };
	static const int ib[] = { 0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B, 0x80, 0x83,
				  0xA8, 0xC0, 0xC1, 0xCD, 0xEB };
	static const int branch[] = { 0xE8, 0xE9, 0xEB };
	static const int no_modrm[] = { 0x05, 0x06, 0x07, 0x08, 0x09, 0x0B, 0x0E, 0x77, 0xA0, 0xA1, 0xA2,
					0xA8, 0xA9, 0xAA };
	static const int map1_imm[] = { 0xA4, 0xAC, 0xBA, 0xC2, 0xC4, 0xC5, 0xC6, 0x0F };
	static const int vex_imm[] = { 0xC2, 0xC4, 0xC5, 0xC6 };
	int base;

	/* prefixes */
	table_list(&legacy_prefixes, legacy, 11);

	/* one-byte map */
	for (base = 0x00; base <= 0x38; base += 8)
		table_add(&one_byte_modrm, base, base + 3);
	table_list(&one_byte_modrm, modrm_singles, 14);
	table_add(&one_byte_modrm, 0x84, 0x8F);
	table_add(&one_byte_modrm, 0xD0, 0xD3);
	table_add(&one_byte_modrm, 0xD8, 0xDF);
	table_list(&one_byte_iz, iz, 12);
	table_list(&one_byte_ib, ib, 17);
	table_add(&one_byte_ib, 0x70, 0x7F);
	table_add(&one_byte_ib, 0xB0, 0xB7);
	table_add(&one_byte_ib, 0xE0, 0xE7);
	table_list(&one_byte_branch, branch, 3);
	table_add(&one_byte_branch, 0x70, 0x7F);
	table_add(&one_byte_branch, 0xE0, 0xE3);

	/* map 0F */
	table_list(&map1_no_modrm, no_modrm, 14);
	table_add(&map1_no_modrm, 0x30, 0x37);
	table_add(&map1_no_modrm, 0x80, 0x8F);
	table_add(&map1_no_modrm, 0xC8, 0xCF);
	table_list(&map1_ib, map1_imm, 8);
	table_add(&map1_ib, 0x70, 0x73);
	table_list(&vex_map1_ib, vex_imm, 4);
	table_add(&vex_map1_ib, 0x70, 0x73);
}

static int is_prefix(int value)
{
	return table_has(&legacy_prefixes, value) || (value >= 0x40 && value <= 0x4F);
}

/* Returns the byte, or -1 - index when it is not available. */
static int byte_at(const struct window *window, int index)
{
	if (index >= WINDOW || !((window->valid_mask >> index) & 1))
		return -1 - index;
	return window->bytes[index];
}

#define TAKE(variable, index)                              \
	do {                                               \
		(variable) = byte_at(window, (index));     \
		if ((variable) < 0)                        \
			return -1 - (variable);            \
	} while (0)

/* Walks the deciding bytes. Returns -1 when decided, else the index of the missing byte. */
static int instruction_shape(const struct window *window, struct shape *shape)
{
	int index = 0;
	int value;
	int lead;
	int second;
	int mod;
	int rm;
	int reg;
	int sib;
	int operand;

	memset(shape, 0, sizeof(*shape));
	shape->modrm = -1;

	/* prefix run */
	for (;;) {
		TAKE(value, index);
		if (!is_prefix(value))
			break;
		shape->any66 |= value == 0x66;
		shape->any67 |= value == 0x67;
		shape->rex_w = value >= 0x40 && value <= 0x4F && (value & 0x08);
		index++;
	}
	shape->run = index;

	/* escape, VEX and EVEX */
	TAKE(lead, index);
	if (lead == 0xC5) {
		TAKE(value, index + 1);
		shape->vex = 2;
		shape->map = 1;
		index += 2;
	} else if (lead == 0xC4) {
		TAKE(value, index + 1);
		shape->map = (value & 3) ? (value & 3) : 1;
		TAKE(value, index + 2);
		shape->vex = 3;
		index += 3;
	} else if (lead == 0x62) {
		TAKE(value, index + 1);
		shape->map = (value & 3) ? (value & 3) : 1;
		TAKE(value, index + 2);
		TAKE(value, index + 3);
		shape->vex = 4;
		index += 4;
	} else if (lead == 0x0F) {
		TAKE(second, index + 1);
		if (second == 0x38) {
			shape->map = 2;
			index += 2;
		} else if (second == 0x3A) {
			shape->map = 3;
			index += 2;
		} else {
			shape->map = 1;
			index += 1;
		}
	}
	TAKE(shape->opcode, index);
	index++;

	/* ModRM, SIB and displacement */
	if (shape->vex)
		value = !(shape->vex != 4 && shape->map == 1 && shape->opcode == 0x77);
	else if (shape->map == 0)
		value = table_has(&one_byte_modrm, shape->opcode);
	else if (shape->map == 1)
		value = !table_has(&map1_no_modrm, shape->opcode);
	else
		value = 1;
	if (value) {
		TAKE(shape->modrm, index);
		index++;
		mod = shape->modrm >> 6;
		rm = shape->modrm & 7;
		/* MOV to and from control and debug registers ignores mod */
		if (!shape->vex && shape->map == 1 && shape->opcode >= 0x20 && shape->opcode <= 0x23)
			mod = 3;
		if (mod != 3 && rm == 4) {
			TAKE(sib, index);
			index++;
			if (mod == 0 && (sib & 7) == 5)
				shape->displacement = 4;
		}
		if (mod == 1)
			shape->displacement = 1;
		else if (mod == 2)
			shape->displacement = 4;
		else if (mod == 0 && rm == 5)
			shape->displacement = 4;
	}
	shape->need = index;

	/* immediate */
	reg = shape->modrm >= 0 ? (shape->modrm >> 3) & 7 : -1;
	operand = shape->any66 && !shape->rex_w ? 2 : 4;
	if (shape->vex) {
		if (shape->map == 3 || (shape->map == 1 && table_has(&vex_map1_ib, shape->opcode)))
			shape->immediate = 1;
	} else if (shape->map == 0) {
		value = shape->opcode;
		shape->relative = table_has(&one_byte_branch, value);
		if (table_has(&one_byte_iz, value))
			shape->immediate = operand;
		else if (value >= 0xB8 && value <= 0xBF)
			shape->immediate = shape->rex_w ? 8 : operand;
		else if (value >= 0xA0 && value <= 0xA3)
			shape->immediate = shape->any67 ? 4 : 8;
		else if (table_has(&one_byte_ib, value))
			shape->immediate = 1;
		else if (value == 0xC2 || value == 0xCA)
			shape->immediate = 2;
		else if (value == 0xC8)
			shape->immediate = 3;
		else if (value == 0xE8 || value == 0xE9)
			shape->immediate = 4;
		else if (value == 0xC6 && (reg == 0 || shape->modrm == 0xF8))
			shape->immediate = 1;
		else if (value == 0xC7 && (reg == 0 || shape->modrm == 0xF8)) {
			shape->immediate = operand;
			shape->relative = shape->modrm == 0xF8;
		} else if (value == 0xF6 && (reg == 0 || reg == 1))
			shape->immediate = 1;
		else if (value == 0xF7 && (reg == 0 || reg == 1))
			shape->immediate = operand;
	} else if (shape->map == 1) {
		if (shape->opcode >= 0x80 && shape->opcode <= 0x8F) {
			shape->immediate = 4;
			shape->relative = 1;
		} else if (table_has(&map1_ib, shape->opcode)) {
			shape->immediate = 1;
		}
	} else if (shape->map == 3) {
		shape->immediate = 1;
	}
	return -1;
}

/* {moffs, iv, iz} of the one-byte opcode after the prefix run, as if it had no prefixes */
static int immediate_class(const struct shape *shape)
{
	int opcode = shape->opcode;
	int reg = shape->modrm >= 0 ? (shape->modrm >> 3) & 7 : -1;

	if (shape->vex || shape->map != 0)
		return 0;
	if (opcode >= 0xA0 && opcode <= 0xA3)
		return IMM_MOFFS;
	if (opcode >= 0xB8 && opcode <= 0xBF)
		return IMM_IV;
	if (table_has(&one_byte_iz, opcode))
		return IMM_IZ;
	if (opcode == 0xC7 && (reg == 0 || shape->modrm == 0xF8))
		return IMM_IZ;
	if (opcode == 0xF7 && (reg == 0 || reg == 1))
		return IMM_IZ;
	return 0;
}

static void ild_decode(const unsigned char *bytes, unsigned valid_mask, int width, struct decode *out)
{
	struct window window = { bytes, valid_mask };
	struct shape shape;
	int missing;
	int length;
	int deciding;

	out->imm_class = 0;
	out->predecode = 0;
	missing = instruction_shape(&window, &shape);

	/* missing or undecided */
	if (missing >= 0 && missing < WINDOW) {
		out->status = missing < width ? STATUS_INCOMPLETE : STATUS_LONG;
		out->length = 0;
		out->need = missing + 1;
		return;
	}
	if (missing >= WINDOW) {
		out->status = width < WINDOW ? STATUS_LONG : STATUS_OK;
		out->length = WINDOW;
		out->need = WINDOW + 1;
		return;
	}

	/* decided */
	length = shape.need + shape.displacement + shape.immediate;
	out->need = shape.need;
	out->imm_class = immediate_class(&shape);
	out->length = length > WINDOW ? WINDOW : length;
	deciding = shape.need < WINDOW ? shape.need : WINDOW;
	if (deciding > width) {
		out->status = STATUS_LONG;
		return;
	}
	out->status = STATUS_OK;
	if (length <= WINDOW)
		out->predecode = (shape.relative << 3) | ((shape.modrm >= 0) << 2) | shape.map;
}

static int hex_value(int character)
{
	if (character >= '0' && character <= '9')
		return character - '0';
	if (character >= 'a' && character <= 'f')
		return character - 'a' + 10;
	if (character >= 'A' && character <= 'F')
		return character - 'A' + 10;
	return -1;
}

/* blocks and streams */

#define BLOCK 64
#define CLUSTER 32
#define LATENCY 7
#define TILE_STOP 2

struct stream {
	unsigned char (*data)[BLOCK];
	int count;
	unsigned long long address;
};

static int errors;

struct figures {
	long blocks;
	long mismatches;
	long stops;
	long long_count;
};

static unsigned stream_window(const unsigned char *data, const unsigned char *following, int position,
			      unsigned char *window)
{
	int i;
	unsigned mask = 0;

	for (i = 0; i < WINDOW; i++) {
		window[i] = 0;
		if (position + i < BLOCK) {
			window[i] = data[position + i];
			mask |= 1u << i;
		} else if (following) {
			window[i] = following[position + i - BLOCK];
			mask |= 1u << i;
		}
	}
	return mask;
}

/* The tile's view of a position: 0 OK, 1 LONG (resolved), 2 STOP. */
static int tile_position(const unsigned char *data, const unsigned char *following, int position,
			 int fast_limit, int *length)
{
	unsigned char window[WINDOW];
	unsigned char target_window[WINDOW];
	unsigned mask = stream_window(data, following, position, window);
	unsigned target_mask;
	struct decode result;
	struct decode resolved;
	int run = 0;
	int any66 = 0;
	int any67 = 0;
	int rex_w = 0;
	int adjust = 0;

	ild_decode(window, mask, fast_limit, &result);
	*length = result.length;
	if (result.status == STATUS_OK)
		return 0;
	if (result.status == STATUS_INCOMPLETE)
		return TILE_STOP;

	/* long resolution */
	while (run < WINDOW && ((mask >> run) & 1) && is_prefix(window[run])) {
		any66 |= window[run] == 0x66;
		any67 |= window[run] == 0x67;
		rex_w = window[run] >= 0x40 && window[run] <= 0x4F && (window[run] & 0x08);
		run++;
	}
	if (run == WINDOW) {
		*length = WINDOW;
		return 1;
	}
	if (!((mask >> run) & 1) || position + run >= BLOCK)
		return TILE_STOP;
	target_mask = stream_window(data, following, position + run, target_window);
	ild_decode(target_window, target_mask, fast_limit, &resolved);
	if (resolved.status != STATUS_OK)
		return TILE_STOP;
	if (resolved.imm_class == IMM_IZ && any66 && !rex_w)
		adjust = -2;
	else if (resolved.imm_class == IMM_IV)
		adjust = rex_w ? 4 : any66 ? -2 : 0;
	else if (resolved.imm_class == IMM_MOFFS && any67)
		adjust = -4;
	*length = run + resolved.length + adjust;
	if (*length > WINDOW)
		*length = WINDOW;
	return 1;
}

static int predictor_index(unsigned long long address)
{
	unsigned long long value = address >> 6;
	int index = 0;

	while (value) {
		index ^= (int)(value & 0xFF);
		value >>= 8;
	}
	return index;
}

/* One pass of a stream in a full pipeline: block 0 starts at entry 0, the rest continue. */
static void run_stream(const struct stream *stream, int fast_limit, int print_blocks, struct figures *figures)
{
	unsigned char table[256];
	unsigned char window[WINDOW];
	unsigned char predecode[BLOCK];
	int pending_index = -1;
	int pending_value = 0;
	int entry = 0;
	int carried_predecode = 0;
	int number;

	memset(table, 0, sizeof(table));
	memset(figures, 0, sizeof(*figures));
	for (number = 0; number < stream->count; number++) {
		const unsigned char *data = stream->data[number];
		const unsigned char *following = number + 1 < stream->count ? stream->data[number + 1] : NULL;
		unsigned long long address = stream->address + (unsigned long long)BLOCK * number;
		unsigned long long starts = 0;
		unsigned long long ends;
		struct decode result;
		int continuing = number > 0;
		int position = entry;
		int last = entry;
		int exit = -1;
		int first_upper = -1;
		int guess;
		int index;
		int mismatch;
		int stop = 0;
		int long_count = 0;
		int status;
		int length;
		int crossing;
		int next_predecode = 0;
		int i;

		/* chain */
		memset(predecode, 0, sizeof(predecode));
		if (continuing && entry > 0)
			predecode[entry - 1] = (unsigned char)carried_predecode;
		while (position < BLOCK) {
			starts |= 1ULL << position;
			last = position;
			if (first_upper < 0 && position >= CLUSTER)
				first_upper = position;
			ild_decode(window, stream_window(data, following, position, window), WINDOW, &result);
			predecode[position] = (unsigned char)result.predecode;

			status = tile_position(data, following, position, fast_limit, &length);
			if (status == TILE_STOP) {
				stop = following != NULL;
			} else {
				if (length != result.length) {
					fprintf(stderr, "slow path length differs at block %d byte %d\n", number, position);
					errors++;
				}
				long_count += status == 1;
			}
			if (result.status != STATUS_OK)
				break;
			position += result.length;
		}
		if (position >= BLOCK)
			exit = position;
		crossing = exit != BLOCK;
		if (crossing) {
			next_predecode = predecode[last];
			predecode[last] = 0;
		}

		/* marks */
		ends = starts >> 1;
		if (exit == BLOCK)
			ends |= 1ULL << (BLOCK - 1);

		/* predictor */
		index = predictor_index(address);
		guess = CLUSTER + table[index];
		if (pending_index >= 0)
			table[pending_index] = (unsigned char)pending_value;
		pending_index = -1;
		mismatch = entry < CLUSTER && first_upper != guess;
		if (mismatch) {
			pending_index = index;
			pending_value = first_upper - CLUSTER;
		}

		figures->blocks++;
		figures->mismatches += mismatch;
		figures->stops += stop;
		figures->long_count += long_count;
		if (print_blocks) {
			printf("%d address %016llx entry %d start %016llx end %016llx predecode ", number, address,
			       entry, starts, ends);
			for (i = BLOCK - 1; i >= 0; i--)
				printf("%x", predecode[i]);
			if (exit >= 0)
				printf(" exit %d", exit);
			else
				printf(" exit none");
			printf(" guess %d mismatch %d stop %d long %d\n", guess, mismatch, stop, long_count);
		}

		entry = exit > BLOCK ? exit - BLOCK : 0;
		carried_predecode = next_predecode;
	}
}

static int read_stream(const char *path, struct stream *stream)
{
	FILE *file = fopen(path, "r");
	char line[512];
	int capacity = 0;
	int i;
	int high;
	int low;

	if (!file) {
		perror(path);
		return 1;
	}
	stream->data = NULL;
	stream->count = 0;
	stream->address = 0;
	while (fgets(line, sizeof(line), file)) {
		if (strncmp(line, "// address ", 11) == 0)
			stream->address = strtoull(line + 11, NULL, 16);
		if (line[0] == '/' || line[0] == '\n')
			continue;
		if (stream->count == capacity) {
			capacity = capacity ? 2 * capacity : 256;
			stream->data = realloc(stream->data, (size_t)capacity * BLOCK);
			if (!stream->data) {
				fclose(file);
				return 1;
			}
		}
		for (i = 0; i < BLOCK; i++) {
			high = hex_value(line[2 * i]);
			low = hex_value(line[2 * i + 1]);
			if (high < 0 || low < 0) {
				fprintf(stderr, "%s: bad block line\n", path);
				fclose(file);
				return 1;
			}
			stream->data[stream->count][i] = (unsigned char)(high << 4 | low);
		}
		stream->count++;
	}
	fclose(file);
	return 0;
}

/* Reads lines "bytes mask width" (30 hex digits, hex mask, decimal width) and prints the decode. */
static int decode_lines(void)
{
	static const char *status_names[] = { "OK", "LONG", "INCOMPLETE" };
	char line[256];
	unsigned char bytes[WINDOW];
	struct decode result;
	unsigned mask;
	int width;
	int i;
	int high;
	int low;

	while (fgets(line, sizeof(line), stdin)) {
		if (line[0] == '#' || line[0] == '\n')
			continue;
		for (i = 0; i < WINDOW; i++) {
			high = hex_value(line[2 * i]);
			low = hex_value(line[2 * i + 1]);
			if (high < 0 || low < 0) {
				fprintf(stderr, "bad line: %s", line);
				return 1;
			}
			bytes[i] = (unsigned char)(high << 4 | low);
		}
		if (sscanf(line + 2 * WINDOW, "%x %d", &mask, &width) != 2) {
			fprintf(stderr, "bad line: %s", line);
			return 1;
		}
		ild_decode(bytes, mask, width, &result);
		printf("%s %d %d %x %x\n", status_names[result.status], result.length, result.need,
		       result.predecode, result.imm_class);
	}
	return 0;
}

/* ild_length decode < windows, or ild_length stream FILE FAST_LIMIT [blocks] */
int main(int argc, char **argv)
{
	struct stream stream;
	struct figures figures;
	int fast_limit;

	tables_init();
	if (argc == 2 && strcmp(argv[1], "decode") == 0)
		return decode_lines();
	if ((argc == 4 || argc == 5) && strcmp(argv[1], "stream") == 0) {
		if (read_stream(argv[2], &stream))
			return 1;
		fast_limit = atoi(argv[3]);
		run_stream(&stream, fast_limit, argc == 5, &figures);
		printf("blocks %ld mismatches %ld crossing_stops %ld long %ld cycles %ld\n", figures.blocks,
		       figures.mismatches, figures.stops, figures.long_count,
		       figures.blocks + figures.mismatches + 2 * figures.stops + LATENCY);
		free(stream.data);
		return errors != 0;
	}
	fprintf(stderr, "usage: %s decode | stream FILE FAST_LIMIT [blocks]\n", argv[0]);
	return 2;
}
